tb/cells/ICGx1_ASAP7_75t_R.sv
tb/cells/AO22x1_ASAP7_75t_R.sv
