# One cell left out of the netlist

# Remove the first filler or decap instance, which has no connections.
edit_view netlist {\n (?:FILLER|DECAP)\w* \S+ \(\);} {}
