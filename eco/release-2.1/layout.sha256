# Release 2.1: routed DEF and GDS of the 150 MHz grade with register clock gates, as make builds them in the release's copy
57974ce1916cf1589be8208fd6111b53473126e6223931216402b06f5d082ec7  build/route/route.def
a89ec4c4ca4901fcc2831e9fe9743229c0846e281c5a1c6b56ce2edda954f143  build/route/edelweiss_mfd.gds
