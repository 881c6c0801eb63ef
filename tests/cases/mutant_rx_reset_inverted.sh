# Write-side reset that waits for the wrong condition
# Mutant 27 of the sign-off draw, which the bench catches: '~cell_open | test_mode' inverted in the write-side
# reset, so the reset takes effect only while a cell is open. The proofs must refute it, and in elastic_buffer
# itself it breaks lemma 1 of the lane, because the write side then stays out of reset while no cell is open.
cell='t:$or a:src=rtl/elastic_buffer.sv:83.* %i'
mode=inv
port=Y
lemma=1
