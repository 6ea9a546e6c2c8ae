# Release 4.0: routed DEF and GDS of the 150 MHz grade with register clock gates and single-port banks in its own outline, as make builds them in the release's copy
023c86de63bc5503e23797ee25494700df21747ddf00b0fa16ea6fff3e0298a8  build/route/route.def
eafcf6a941ea39c622aee4212342861aa5f49c2e71b7140b8744eb5ff83b5a8a  build/route/edelweiss_mfd.gds
