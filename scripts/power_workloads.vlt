`verilator_config

// The power tool takes activity from cell pins, so the scopes of the cells under the design are dumped
// and the testbench is left out. A level count cuts off instance names that contain dots.
tracing_off -scope "*"
tracing_on -scope "power_harness.bench.dut*"
