`verilator_config

// the top's own ports and nets, and each partition's key phase register
tracing_off -scope "*"
tracing_on -scope "pae_tb.dut" -levels 1
tracing_on -scope "pae_tb.dut.u_port*.u_cfg" -levels 1
