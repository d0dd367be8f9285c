# view bream_ftc.lef
# fails outline
# fails pins test
s/^\(  SIZE [0-9.]* BY \)[0-9.]*/\167.5/
/^  PIN scan_en$/,/^  END scan_en$/s/LAYER M4/LAYER M6/
