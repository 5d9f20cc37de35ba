tb/cells/ICGx1_ASAP7_75t_R.sv
