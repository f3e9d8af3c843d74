# Crossings between clk and tck

# The BIST run bit is the only path from tck into clk, and it ends in the first stage of a two-flop synchronizer. Bound it to one clk cycle without clock latency, so that the stage keeps a whole cycle to resolve, and drop hold between the unrelated clocks.
set_max_delay 666.6 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# From clk into tck go the done flag, into its two-flop synchronizer, and the status words, into the TAP's copy of them. The copy loads only while the synchronized done is low and holds from the edge at which it reads high, and the words stop changing at least 256 cycles before done rises, so the copy's last load takes settled words and a capture, which reads the copy only while the synchronized done is high, never samples a changing word. One clk cycle bounds both paths, so the words arrive before done enters its synchronizer. Hold is dropped as above.
set_max_delay 666.6 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
