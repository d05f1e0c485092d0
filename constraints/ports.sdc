# ============================================================================
# ports.sdc : port groups, drivers and loads for every mode
# ============================================================================

# ----------------------------------------------------------------------------
# DFI, south edge
# ----------------------------------------------------------------------------
set dfi_inputs  [get_ports {dfi_rddata[*] dfi_rddata_valid dfi_init_complete}]
set dfi_outputs [get_ports {dfi_row_* dfi_col_* dfi_rddata_en dfi_wrdata_en dfi_wrdata[*] dfi_init_start dfi_frequency[*]}]

# ----------------------------------------------------------------------------
# NoC, north edge
# ----------------------------------------------------------------------------
set noc_inputs  [get_ports {noc_req_valid noc_req_last noc_req_op[*] noc_req_id[*] noc_req_addr[*] noc_req_be[*] noc_req_data[*] noc_rsp_ready}]
set noc_outputs [get_ports {noc_req_ready noc_rsp_valid noc_rsp_last noc_rsp_type[*] noc_rsp_id[*] noc_rsp_addr[*] noc_rsp_data[*]}]

# ----------------------------------------------------------------------------
# Scan, west edge
# ----------------------------------------------------------------------------
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 3  $dfi_outputs
set_load 10 $noc_outputs
set_load 10 $scan_outputs
