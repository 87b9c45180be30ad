# Lane clocks out of global-route repair

# Delete the wdclk clocks while repair runs
# With both corners loaded their latency mixes the corners, and repair would chase false
# misses at the lane outputs, whose cells are kept in any case.
foreach lane {0 1 2 3} {
  delete_generated_clock [get_clocks wdclk$lane]
}
