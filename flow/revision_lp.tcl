# Settings of the low-power revision

# Memory clocks
# Each memory is clocked through a gate of its own, which the tree hangs on the register tree
# in place of the memory's clock buffer.
set memory_clock_gates 1

# Pins
# Every signal pin stands where release 1.1 has it (table generated from its final layout).
set pin_table $project_dir/grade1500/pins_release_1_1.txt
