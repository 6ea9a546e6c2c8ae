# Release 2.1: routed DEF and GDS of the 150 MHz grade with register clock gates, as make builds them in the release's copy
4abd768f70d08589ad01f1360ab7e16dbe2ece8bd8653dd841a923e96bdf3a00  build/route/route.def
bf968b540e234c9ca338759349ba0107209619ffe4e0552fd97acff98a31b2c0  build/route/edelweiss_mfd.gds
