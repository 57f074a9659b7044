# SHA-256 of release 1.0's tile views, from the table of the run record Release 1.0, section Hand-off manifest
4f3428990e82fa5d049fc0dd6428680a63bdeedd1c52b1563f8d4f4557a8d3f4  build/jet_tile/views/jet_tile.lef
0a5b72398b565a50259afae8a608d650c8996e4502e2c53866c519f272f4b90b  build/jet_tile/views/jet_tile_ss.lib
1d29c3772e97f36cc12e446e11e321a0d8b6f1ecb6f5ee43fa40e35eb0170c98  build/jet_tile/views/jet_tile_tt.lib
d47644146d75431cba4b0e675a2fad0f74d24fd33fd14f792a21a55bb43d42dc  build/jet_tile/views/jet_tile_ff.lib
d68e12536ae1656fa094d0f767a31ac0f1b7a27390d3463b2d13f0615b6ec036  build/jet_tile/views/jet_tile.v
