# ============================================================================
# fourstate_open_output.sed : leaves dfi_rddata_en of hbm_dcc undriven
# ============================================================================
/\.dfi_rddata_en *(dfi_rddata_en)/d
