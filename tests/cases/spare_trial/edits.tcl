# set 0's first NAND2, both inputs on the output of the nearest register,
# drives set 0's first flop, which joins that register's clock leaf
set flop [$block findInst spare_0_flop_0]
set register [nearest_register $flop]
set data [[$register findITerm QN] getNet]
set clock [[$register findITerm CLK] getNet]

spare_connect spare_0_nand2_0 A [$data getName]
spare_connect spare_0_nand2_0 B [$data getName]
spare_connect spare_0_nand2_0 Y spare_trial_data
spare_connect spare_0_flop_0 D spare_trial_data
spare_connect spare_0_flop_0 CLK [$clock getName]
