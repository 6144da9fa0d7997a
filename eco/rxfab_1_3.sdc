# STATUS WORD BIT 314
# Release 1.3 holds bit 314 of the held status word in a spare flop, which the top's selection of the held word by name (*status_held_q*) does not reach.
set status_word_spare [get_cells spare_regs_east_sdf_1]
# The status word is held from the edge that raises the request, which reaches pclk through two stages, so one pclk period bounds it.
set_max_delay -ignore_clock_latency 5000 -from $status_word_spare -to [get_clocks pclk]
# The held status word has no hold relation with pclk.
set_false_path -hold -from $status_word_spare -to [get_clocks pclk]
