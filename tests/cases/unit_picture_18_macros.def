# ============================================================================
# unit_picture_18_macros.def : placed block with one SRAM macro left out
# ============================================================================
# g_vram[1] is missing, so the picture script must stop on the macro count.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hbm_dcc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 150660 ) ( 273024 150660 ) ( 273024 50220 ) ( 204768 50220 ) ( 204768 0 ) ;
COMPONENTS 21 ;
    - g_wdram\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 4746 110496 ) N ;
    - g_wdram\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 18746 110496 ) N ;
    - g_wdram\[2\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 32746 110496 ) N ;
    - g_wdram\[3\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 46746 110496 ) N ;
    - g_wdram\[4\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 60746 110496 ) N ;
    - g_wdram\[5\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 74746 110496 ) N ;
    - g_wdram\[6\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 88746 110496 ) N ;
    - g_wdram\[7\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 102746 110496 ) N ;
    - g_wdram\[8\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 116746 110496 ) N ;
    - g_rsram\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 142122 116112 ) N ;
    - g_rsram\[1\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 158122 116112 ) N ;
    - g_rsram\[2\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 174122 116112 ) N ;
    - g_rsram\[3\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 190122 116112 ) N ;
    - g_rsram\[4\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 206122 116112 ) N ;
    - g_rsram\[5\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 222122 116112 ) N ;
    - g_rsram\[6\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 238122 116112 ) N ;
    - g_rsram\[7\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 254122 116112 ) N ;
    - g_vram\[0\].u_ram.u_macro fakeram7_64x256 + FIXED ( 1120 61680 ) FN ;
    - u_merge_path.dfi_wrdata\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 7722 7560 ) N ;
    - _084942_ INVx1_ASAP7_75t_R + PLACED ( 8640 7560 ) N ;
    - FILLER_0_10 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1620 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - dfi_wrdata[0] + NET dfi_wrdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 8028 100 ) N ;
    - noc_req_valid + NET noc_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 60012 150560 ) N ;
END PINS
NETS 2 ;
    - _000001_ ( _084942_ A ) ( u_merge_path.dfi_wrdata\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - dfi_wrdata[0] ( PIN dfi_wrdata[0] ) ( _084942_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
