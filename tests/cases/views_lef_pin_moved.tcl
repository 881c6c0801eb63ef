# TX pin moved to the north edge in the abstract

# Move tx_data3[0] from the south edge to the north edge, on its own layer and track.
edit_view lef {(  PIN tx_data3\[0\]\n(?:[^\n]*\n)*?\s+RECT\s+\S+) 0 (\S+) 0\.192 ;} {\1 146.688 \2 146.88 ;}
