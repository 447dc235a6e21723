# A copy of a layout without its fill and decap cells, as an ECO round leaves
# it before refilling.
read_db $::env(LAYOUT)
remove_fillers
write_db $::env(OUTPUT)
