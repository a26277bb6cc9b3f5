`verilator_config

// Leave the memory models out of the dump
tracing_off -file "*tb/models/*"
