# Lane 0 forwarded clock on RVT

# Every cell of the tile goes to RVT after the choice, which moves the clock edge later than the lane's hold side
# allows, so the before-and-after checks must fail and the database must not be written.
foreach name [dict get $lanes 0 tile] {
  lappend forced $name [with_flavour [dict get $masters $name] R]
}
