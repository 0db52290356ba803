# Flat timing additions

# FIFO words
# Inside the feed, an entry is written on fe_clk and read on clk only after
# its write pointer has passed through the synchroniser, so the word is
# stable when read. The feed's own constraints carry the same exception; the
# top's constraints see the feed as a macro and cannot name these registers.
set fifo_words [get_cells -hierarchical *fifo/memory*]
set_max_delay 1000 -ignore_clock_latency -from $fifo_words -to [get_clocks clk]
set_false_path -hold -from $fifo_words -to [get_clocks clk]
