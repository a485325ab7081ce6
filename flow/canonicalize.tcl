# every flip-flop is kept, because yosys would merge registers that load the
# same value (a builder's a_block_above[0] and a_block_below[0]) and the rtl
# check of the sign-off then finds no partner for the merged one
setattr -set keep 1 t:\$dff t:\$dffe t:\$adff t:\$adffe t:\$aldff t:\$aldffe t:\$sdff t:\$sdffe t:\$sdffce t:\$dffsr t:\$dffsre
