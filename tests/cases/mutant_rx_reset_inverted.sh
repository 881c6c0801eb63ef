# Write-side reset that waits for the wrong condition
# Mutant 27 of the sign-off draw, which the bench catches: '~cell_open | test_mode' inverted in the write-side
# reset, so the reset takes effect only while a cell is open. The proof must refute it.
cell='t:$or a:src=rtl/elastic_buffer.sv:83.* %i'
mode=inv
port=Y
