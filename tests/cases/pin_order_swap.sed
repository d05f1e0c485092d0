# ============================================================================
# pin_order_swap.sed : swaps the pin names hbm_a and hbm_b in a view
# ============================================================================
s/\<hbm_a\>/hbm_swapped/g
s/\<hbm_b\>/hbm_a/g
s/\<hbm_swapped\>/hbm_b/g
