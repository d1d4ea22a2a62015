# model and testbench difference from release 1.1 (0971fee), written by make eco-diffs
