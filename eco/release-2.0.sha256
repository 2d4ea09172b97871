f4876bd4ef841e97cff9d5ee856ecba86176c6eb7c3ae21e00ac591f059fd86a  build/2.0/fie_tile/10_fill.def
6e6ba4c43ce610addb0414d51f500ecaec8721e0b43854c345105e5b6cf58fe2  build/2.0/mocoa_fie/final.def
