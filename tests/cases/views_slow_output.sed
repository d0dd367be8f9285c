# view bream_ftc_func_ss.lib
# fails budget event outputs
/^    pin("evt_valid") {$/,/^    }$/{
  /^ \(values(\)\{0,1\}"/s/\([",]\)\([0-9]\)/\19\2/g
}
