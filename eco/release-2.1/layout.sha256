# Release 2.1: routed DEF and GDS of the 150 MHz grade with register clock gates, as make builds them in the release's copy
bd94ce7a90491521adbabb08eb479a647acec17b1f56b5cb69cff4e27848e92a  build/route/route.def
aea0d5f4caeb82a7af00c335e44ab1cedbc4371c60a03310bba73393ddc61c97  build/route/edelweiss_mfd.gds
