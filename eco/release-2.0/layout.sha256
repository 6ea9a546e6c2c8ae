# Release 2.0: routed DEF and GDS of the 150 MHz grade, as make builds them in the release's copy
c09f628653f11d726995ca937cf3ee90fce42c825098137e9f22d1aa8a46c32d  build/route/route.def
782e147792a237b5bfd98872836a4d31d9d59da615e0922dfba0572be0909609  build/route/edelweiss_mfd.gds
