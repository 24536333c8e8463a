# Settings of release 1.3's metal-only change on release 1.2's routed layout

# The changed pin: the input of sweep_end[8]'s data gate that takes !resolve_active, which moves to the
# new logic's output
set change_pin {_074939_ A3}

# New logic in spare cells. Each input joins the net of the pin named in release 1.2's netlist:
#   _065224_/Y      carry into resolve_beat[8] (beats 0 to 7 all ones), from the beat counter
#   _048502_/Y      resolve_beat[8], the inverter on its flop's QN
#   rebuffer826/Y   !resolve_active, a copy that already runs past the spares to the south
# so that the changed pin reads
#   sweep_carry = !resolve_active | (resolve_beat == 511)
# The copy of !resolve_active is taken in place of the flop's own QN, which drives the colour banks'
# clock gate enables: a tap there cost those paths 20 ps. The second AND term takes it on both pins,
# to avoid a tie-high.
set change_gates {
  sweep_carry AO22x1 {
    A1 {_065224_ Y}
    A2 {_048502_ Y}
    B1 {rebuffer826 Y}
    B2 {rebuffer826 Y}
  }
}
set change_output sweep_carry
set change_net_prefix eco2_

# Detailed route of the changed nets
set route_end_iterations 64
