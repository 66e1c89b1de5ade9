# the black-boxed tile keeps the genvars of its generate loops as instance parameters, which netlist readers
# reject, and the hardened tile has none, so they are removed from every tile instance
set dump [tee -q -s result.string dump t:txdfe_tile]
foreach name [lsort -unique [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump]] {
  if {[string match "*parameter*" $name]} continue
  setparam -unset $name t:txdfe_tile
}
