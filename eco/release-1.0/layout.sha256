# Release 1.0 (commit fe929e8, layout of a6e54a1): routed DEF and GDS as its own make builds them from a clean checkout
53d5e5adfda2b3d66bf33e91167aaea53d941812ea1d5e7957d909118d680131  build/route/route.def
3e67a5aa0d2886501fdc970ec4e18712c3f1498e4880f72ba25a61ec74e2abfe  build/route/edelweiss_mfd.gds
