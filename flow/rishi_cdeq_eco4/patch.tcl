# ============================================================================
# patch.tcl : ECO 4 hand patch on the top's spare cells
# ============================================================================

# Gates: name, spare group, spare kind, and each input pin with its
# source: an existing net, the D net of a register, another gate of the
# patch, a used flop's QN, or the group's tie-high cell. Pins not listed
# stay on their tie-low net, so a MAJ or AO21 with one pin left low is an
# AND of the other two. Nets and their functions are derived in the
# specification, section 15. The buffer drives the one long wire that
# a flop's output would otherwise drive.

set patch_gates {
  {refused_addr_low    g00 nor2  {A {net _00192_} B {net _03865_}}}
  {refused             g00 maj   {A {gate refused_write} B {d u_bridge.result_error}}}
  {read_miss           g00 ao21  {A1 {gate read_status_n} A2 {gate read_enable_n} B {net net884}}}
  {status_kept         g00 oa21  {A1 {net eco1__04415_} A2 {net net6264} B {gate status}}}
  {status              g00 inv   {A {flop status_n}}}
  {address_2           g00 xor2  {A {net _03886_} B {tie high}}}
  {read_status_n       g00 nand2 {A {gate address_2} B {gate status}}}

  {read_gate           g08 oa21  {A1 {net net607} A2 {net _03854_} B {gate read_miss}}}
  {irq_next            g08 ao21  {A1 {gate irq_both_far} A2 {net net4318} B {net net2889}}}
  {refused_addr_mid    g08 maj   {A {net eco1__04187_} B {net _00193_}}}

  {refused_addr        g18 ao21  {A1 {gate refused_addr_mid} A2 {gate refused_addr_low}}}
  {refused_write       g18 maj   {A {gate refused_addr} B {net _04029_}}}
  {status_next         g18 oa21  {A1 {gate refused} A2 {gate status_kept} B {net net2123}}}
  {enable              g18 inv   {A {flop enable_n}}}
  {address_3           g18 xor2  {A {net _03888_} B {tie high}}}
  {read_enable_n       g18 nand2 {A {gate address_3} B {gate enable}}}
  {irq_both            g18 nor2  {A {flop status_n} B {flop enable_n}}}
  {irq_both_far        g18 buf   {A {gate irq_both}}}

  {enable_write_one    g05 nor2  {A {net _04485_} B {net net6264}}}
  {enable_kept         g05 maj   {A {net _04485_} B {gate enable}}}
  {enable_next         g05 oa21  {A1 {gate enable_write_one} A2 {gate enable_kept} B {net net2128}}}
}

# Flops: name (of the QN net), group, kind, the chain flop it follows and
# its data.
set patch_flops {
  {status_n g18 flop0 u_loader.irq_status\[1\] {gate status_next}}
  {enable_n g18 flop1 u_loader.irq_enable\[0\] {gate enable_next}}
}

# Pins that leave their net for a gate of the patch.
set patch_intercepts {
  {u_loader.irq      D  irq_next}
  {_07406_           A1 read_gate}
  {_07406_           A2 read_gate}
}
