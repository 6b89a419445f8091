// Both copies start in one state, registers and macro words alike. A proof
// holds them in it at every later step, while a fault case checks the ports
// alone, so that its counterexample ends where they differ.
`ifdef PORTS_ONLY
  `define same(path) if (first) assume (gold.path == copy.path);
`else
  `define same(path) if (first) assume (gold.path == copy.path); assert (gold.path == copy.path);
`endif
