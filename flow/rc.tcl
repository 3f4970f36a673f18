# WIRE ESTIMATES
# Fitted by least squares to the sign-off's extraction of layout L4 (run S29), over its 65,000 signal nets of 20 um
# and more, against each net's routed length by layer and vias by cut layer. Values are ohm per um, ohm per cut and
# fF per um, ground and coupling together at the typical scale. Vias get no capacitance of their own, so a layer's
# capacitance carries that of its vias. Resistance is the extraction rules' own per layer and the kit LEF's per cut.
set layer_rc {
  Metal1    0.688  0.110
  Metal2    0.441  0.168
  Metal3    0.442  0.188
  Metal4    0.441  0.181
  Metal5    0.440  0.160
  TopMetal1 0.0110 0.128
}
set via_resistance {
  Via1    20.0
  Via2    20.0
  Via3    20.0
  Via4    20.0
  TopVia1 4.0
}

# Placement estimates count no vias, so these carry them. They are per um of the estimated (Steiner) length, fitted
# through the origin over whole nets, which weights the long nets whose wire resistance counts. A net under 20 um
# has some 10 ohm per um, mostly in its pin vias, and one over 500 um about 1.1.
set wire_rc {
  signal 1.46 0.174
  clock  2.32 0.152
}

# The sign-off scales the capacitance of its one extraction by corner and leaves resistance alone. A session with
# one corner reads the slow views.
set corner_scales {slow 1.12 fast 0.88 default 1.12}

# Each value is set for a corner, in the libraries' kohm and pF. Without -corner, set_layer_rc also writes the
# database's own layer and cut resistance, which later stages and views then extract with.
foreach corner [sta::corners] {
  set name [$corner name]
  set scale [dict get $corner_scales $name]
  foreach {layer ohms femtofarads} $layer_rc {
    set_layer_rc -layer $layer -resistance [expr {$ohms * 1e-3}] -capacitance [expr {$femtofarads * $scale * 1e-3}] \
      -corner $name
  }
  foreach {via ohms} $via_resistance {
    set_layer_rc -via $via -resistance [expr {$ohms * 1e-3}] -corner $name
  }
  foreach {kind ohms femtofarads} $wire_rc {
    set_wire_rc -$kind -resistance [expr {$ohms * 1e-3}] -capacitance [expr {$femtofarads * $scale * 1e-3}] \
      -corner $name
  }
}
