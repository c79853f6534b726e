# Flat timing fault: the core clock at half its period.
s/^create_clock -name clk -period 840 /create_clock -name clk -period 420 /
