# Constraints with the core clock 8.8 ps faster than the one sign-off timed
# sed -f sdc_period.sed katabatic_func_ss.sdc > bad/katabatic_func_ss.sdc
s/^create_clock -name core_clk -period 888.8000 /create_clock -name core_clk -period 880.0000 /
