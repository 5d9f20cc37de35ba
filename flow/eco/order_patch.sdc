# Order patch constraints

# Time the patch inside one clk cycle
create_clock -name clk -period 938

# Leave the registers' clock-to-output and the order check's loads their share
set_input_delay 120 -clock clk [all_inputs]
set_output_delay 420 -clock clk [all_outputs]
set_load 2 [all_outputs]
