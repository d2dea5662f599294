# Revision 1.2 on release 1.1's final netlist: saturating event counters and IDENT 0xACB002
#
# Each gate: name of its output net, spare kind, input pins and their nets, and the load pins that
# move to the output. Loads come ahead of the gates that drive them, so that a gate's group is
# chosen after its load's.

# Counter at 0xFFFF
#
# The incrementer's carry into bit 15 comes too late for the clock gate's enable, so each counter
# takes the carry into bit 14 (&q[13:0]) instead and ANDs bits 14 and 15 from their flops' QN
# outputs in a NOR2. AOI21 then gives ~((carry & top) | ~event), the event while the counter is not
# all ones. BEAT_ERRORS and START_ERRORS have the least slack and take the nearest AOI21s.
eco_gate eco1_beat_event aoi21 {A1 _024855_ A2 eco1_beat_top B eco1_beat_event_n} {_062799_/B}
eco_gate eco1_beat_top nor2 {A _000388_ B _000389_} {}
eco_gate eco1_beat_event_n inv {A _023809_} {}
eco_gate eco1_start_event aoi21 {A1 _024987_ A2 eco1_start_top B eco1_start_event_n} {_062805_/B}
eco_gate eco1_start_top nor2 {A _000420_ B _000421_} {}
eco_gate eco1_start_event_n inv {A _023814_} {}
eco_gate eco1_drop_event aoi21 {A1 _024898_ A2 eco1_drop_top B _020628_} {_062802_/A}
eco_gate eco1_drop_top nor2 {A _000404_ B _000405_} {}

# ID bit 9 gains the ID select (AO22 with its pins paired is an OR), ahead of its hold buffer
eco_gate eco1_id_bit9 ao22 {A1 _024707_ A2 _024707_ B1 _024579_ B2 _024579_} {hold9926/A}

# ID bit 8 loses it: the OR4's pin goes to the nearest group's tie net
eco_tie {_063665_/D}
