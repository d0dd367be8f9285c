# Drops the parasitics of the first net in a SPEF file.
/^\*D_NET / && !done { skipping = 1 }
skipping {
  if (/^\*END/) {
    skipping = 0
    done = 1
  }
  next
}
{ print }
END { if (!done) exit 1 }
