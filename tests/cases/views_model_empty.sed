# view bream_ftc_capture_ff.lib
# fails bream_ftc_capture_ff.lib
d
