tb/models/ICGx2_ASAP7_75t_R.v
tests/units/tile_gating_tb.sv
