# ============================================================================
# picture.tcl : PNG of a placed or routed layout
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(LAYOUT_VT) {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Supply straps and rails would hide the cells, so the picture leaves the
# supply nets, the routing layers and the physical-only cells out.
set hidden {Nets/Power Nets/Ground}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad} {
  lappend hidden Layers/$layer
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.1 {*}$options $::env(PICTURE_PNG)
