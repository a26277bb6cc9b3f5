`verilator_config

// Leave the memory models out of the dump
tracing_off -file "*tb/models/*"

// Leave the testbench and the packages out of the dump
// The timer parses every bus value in the file into a signed 64-bit number,
// whatever the scope it reads, and stopped with "Error: stoll" on the
// testbench's 64-bit random state and its 109-bit samples of ll_*.
tracing_off -file "*tb/fmu_tb.sv"
tracing_off -file "*tb/activity_dump.sv"
tracing_off -file "*model/fmu_model_pkg.sv"
tracing_off -file "*rtl/fmu_pkg.sv"
