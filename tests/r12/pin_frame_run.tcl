# Pin frame test

read_db $::env(R12_TEST_DB)
source $::env(PROJECT_DIR)/flow/r12/pin_frame.tcl
write_def $::env(R12_TEST_OUT)
puts "Pin frame test: wrote $::env(R12_TEST_OUT)"
