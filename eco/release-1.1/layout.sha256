# Release 1.1 (commit 082f89e, layout of run 20): routed DEF and GDS of the functional ECO on release 1.0's layout
44cb98404d4d85166a02926642acfc42525971d073814b2b4f7e1877619e53b6  build/route/route.def
f0ebeddf97cc6a4361269f400f99d16792da777a67adb8a86ecbd2b8ffd4a21a  build/route/edelweiss_mfd.gds
