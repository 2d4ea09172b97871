9b394a3f4ebd3b041681ed64ea073c76c1c90c2ecd5893a44e3ba49964bbf0d2  build/r121/mocoa_fie/final.def
