# Release 3.0: routed DEF and GDS of the 150 MHz grade with register clock gates in its smaller outline, as make builds them in the release's copy
7f807cdf2f4b74191c52f98ab2529a8eb4acf476138f20d7a88c3248dc49e2ef  build/route/route.def
8989706bccb8a36cf31cf313ce078284222c9bf93b15776ed1bdbac0c679416d  build/route/edelweiss_mfd.gds
