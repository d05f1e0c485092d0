# ============================================================================
# base.sha256 : release 1.1's final DEF and netlist
# ============================================================================
# sha256sum lines of build/hbm_dcc, from the run records, section 2.20
# (Release 1.1). ECO 1 starts only on a database that gives these digests.
d63145c5706dc1bed9746f7e3fc3ec8eff7652394b2a197111f0e1d528eb10cc  final.def
bf0b10973fd7720fd0449eb4f0c810a868d36d762131ad1ecb57ce69dc601064  final.v
