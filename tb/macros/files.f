tb/macros/fakeram_256x128.sv
tb/macros/fakeram7_256x256.sv
tb/macros/fakeram7_256x32.sv
