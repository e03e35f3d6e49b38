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

# set 0's two inverters in series take over one design load of that output,
# which keeps its value and gains only their delay
set load ""
foreach iterm [$data getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && ![is_spare [$inst getName]] && [[$iterm getMTerm] getName] ni {SI SE}} {
    set load $iterm
    break
  }
}
if {$load eq ""} {
  error "spare eco: [$data getName] has no design load to move"
}

spare_connect spare_0_inv_0 A [$data getName]
spare_connect spare_0_inv_0 Y spare_trial_inverted
spare_connect spare_0_inv_1 A spare_trial_inverted
spare_connect spare_0_inv_1 Y spare_trial_kept
design_pin_connect [[$load getInst] getName] [[$load getMTerm] getName] spare_trial_kept
