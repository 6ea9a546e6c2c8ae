# Release 3.0: routed DEF and GDS of the 150 MHz grade with register clock gates in its smaller outline, as make builds them in the release's copy
c8412768581657684c544c7a5c5adf65fa241b90faa292536b3b8769fcb8022c  build/route/route.def
958c91938aa20a00310770ab85522e951f933cecc555b5caefd38be2f3383102  build/route/edelweiss_mfd.gds
