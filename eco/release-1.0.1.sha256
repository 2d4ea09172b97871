028d039124e2678a480dba71735530e4d1b6095d3d6cdbb2bdc4a333a4bdc480  build/fie_tile/10_fill.def
e2517d26498b28f4f32e567fada0033a9677f69493d6bd58c63b71b463eab3da  build/mocoa_fie/final.def
