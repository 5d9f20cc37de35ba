# Clock gating of a reset-including enable, with and without the test-mode bypass

# Read the words of the command line
array set option {out build/r15/gating_trial bypass 1}
foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> key value] || ![info exists option($key)]} {
        error "gating_trial.tcl: unknown word '$word'"
    }
    set option($key) $value
}
set out $option(out)
file mkdir $out
set_thread_count 2

# Write a register that loads on its enable or in reset, behind a two-flop reset synchronizer
# that passes the raw reset through in test mode (as rtl/reset_synchronizer.sv) or not
set reset [expr {$option(bypass) ? "test_mode ? rst_n : released" : "released"}]
set source [open $out/trial.sv w]
puts $source "module trial (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        en,
  input  logic \[31:0\] d,
  output logic \[31:0\] q
);
  logic stage;
  logic released;
  logic core_reset_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
      released <= 1'b0;
    end else begin
      stage <= 1'b1;
      released <= stage;
    end
  end

  assign core_reset_n = $reset;

  always_ff @(posedge clk) begin
    if (!core_reset_n || en) begin
      q <= core_reset_n ? d : '0;
    end
  end
endmodule"
close $source

set constraints [open $out/trial.sdc w]
puts $constraints "create_clock -name clk -period 938 \[get_ports clk\]
set_case_analysis 0 \[get_ports test_mode\]
set_input_delay 100 -clock clk \[get_ports {en d*}\]
set_output_delay 100 -clock clk \[all_outputs\]"
close $constraints

# Build it with the settings of synth.tcl
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach threshold {LVT RVT} {
    lappend libraries $kit/asap7sc7p5t_INVBUF_${threshold}_SS_nldm_220122.lib.gz
    lappend libraries $kit/asap7sc7p5t_SIMPLE_${threshold}_SS_nldm_211120.lib.gz
    lappend libraries $kit/asap7sc7p5t_AO_${threshold}_SS_nldm_211120.lib.gz
    lappend libraries $kit/asap7sc7p5t_OA_${threshold}_SS_nldm_211120.lib.gz
    lappend libraries $kit/asap7sc7p5t_SEQ_${threshold}_SS_nldm_220123.lib
}
read_liberty $libraries
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_R}
set_dont_use {DFFHQx4* DFFLQx4*}
set_dont_use -unless_named ICGx1_ASAP7_75t_L
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_L
read_rtl -top trial $out/trial.sv
read_sdc $out/trial.sdc
synthesize
write_netlist $out/trial.v

# Count the gates
set gates 0
foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]]} { incr gates }
}
puts "gating_trial.tcl: bypass $option(bypass): $gates clock gates for the 32 bits of q"
