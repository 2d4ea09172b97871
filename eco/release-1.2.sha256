c383c4537d5e4e9bd3a55f52fa2c67d5e4d4d009563ca4d572c17329d8094533  build/r12/fie_tile/final.def
f31d59dadf1aba0a91225375135b541fed8b35499b3bb06563a979b0b5b627f4  build/r12/mocoa_fie/final.def
