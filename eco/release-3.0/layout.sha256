# Release 3.0: routed DEF and GDS of the 150 MHz grade with register clock gates in its smaller outline, as make builds them in the release's copy
0b1749f6df8509c2c88917b90162db53a8280375ba5b50c59cb0ae242fa6ef72  build/route/route.def
9ba3cd98fbd3b139101b841bb53c1c6d826057788fb335fc04b3650971aad21c  build/route/edelweiss_mfd.gds
