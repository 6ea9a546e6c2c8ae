# Release 1.2: routed DEF and GDS of the metal-only ECO on release 1.1's layout, as make builds them in the release's copy
f53c7afe0656369b54fa79b78ea4d16b224db1f68394597b80c1fd011e02fc16  build/route/route.def
93bf788e62348336ac5305ed8d18a2844272c26544118e9a3441fe2342da7242  build/route/edelweiss_mfd.gds
