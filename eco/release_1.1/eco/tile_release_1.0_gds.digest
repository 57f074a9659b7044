# SHA-256 of release 1.0's tile GDS with the dates of its library and cell records zeroed, written by flow/eco/gds_digest.py
# from the file whose plain SHA-256 is the one in the run record Release 1.0, section Hand-off manifest (39e1b4da...0d9917)
d78c4e781ef1b5f3bf721a0f542f81f5bb5a8e2a880c01d36eca0b7a517b0082  build/jet_tile/6_final.gds
