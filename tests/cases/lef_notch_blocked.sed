# ============================================================================
# lef_notch_blocked.sed : blocks the notch on M3 and moves hbm_b to M9
# ============================================================================
/^  OBS$/,/^  END$/{
  /LAYER M3 ;/{
    n
    s/POLYGON .*/RECT 0 0 1000 1000 ;/
  }
}
/^  PIN hbm_b$/,/^  END hbm_b$/s/LAYER M5 ;/LAYER M9 ;/
