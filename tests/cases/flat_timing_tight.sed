# Deliberate bad case for the flat timing check: the core clock runs at 600 ps instead of 833 ps.
s/^create_clock -name clk -period 833 /create_clock -name clk -period 600 /
