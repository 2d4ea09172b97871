1f485728bbe1cbc230aa5ee5fc048f158f27a4819339596114a58d902501060d  build/eco/mocoa_fie/final.def
