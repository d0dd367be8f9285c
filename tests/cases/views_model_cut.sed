# view bream_ftc_shift_ff.lib
# fails bream_ftc_shift_ff.lib
$d
