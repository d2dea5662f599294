# Revision 1.2 as gates on release 1.1's routed layout (flow/eco_gates.tcl)
#
# Every input is a register's QN pin (SDFHx1 has no Q), the clock-gate enable as it stands, or a
# result register's D input as it stands, so the change reads only registers and nets that 1.1's
# netlist has under the names of the RTL.

proc eco_reg {name pin} {
  return "u_csr.[string map {[ \\[ ] \\]} $name]\$_DFF_P_/$pin"
}

# Counters stop at 0xFFFF: each clock-gate enable becomes enable & (~all_ones | clear | ~reset), which
# is (event & ~all_ones) | clear | ~reset, as 1.2's RTL writes it.
#
# The clear of a counter is write_act & (write_word == its word): write_act = write_pulse &
# ~write_seen, and words 4, 5 and 6 share write_word[9:3] == 0 and write_word[2] == 1.
eco_gate ww_hi_a AND4x1_ASAP7_75t_R [list A [eco_reg write_word\[3\] QN] B [eco_reg write_word\[4\] QN] \
  C [eco_reg write_word\[5\] QN] D [eco_reg write_word\[6\] QN]] Y
eco_gate ww_hi_b AND3x1_ASAP7_75t_R [list A [eco_reg write_word\[7\] QN] B [eco_reg write_word\[8\] QN] \
  C [eco_reg write_word\[9\] QN]] Y
eco_gate ww_2 INVx1_ASAP7_75t_R [list A [eco_reg write_word\[2\] QN]] Y
eco_gate ww_1 INVx1_ASAP7_75t_R [list A [eco_reg write_word\[1\] QN]] Y
eco_gate ww_0 INVx1_ASAP7_75t_R [list A [eco_reg write_word\[0\] QN]] Y
eco_gate pulse INVx1_ASAP7_75t_R [list A {u_csr.write_pulse$_SDFF_PP0_/QN}] Y
eco_gate write_act AND2x2_ASAP7_75t_R [list A pulse B {u_csr.write_seen$_SDFF_PP0_/QN}] Y
eco_gate clear_base AND4x1_ASAP7_75t_R [list A ww_hi_a B ww_hi_b C write_act D ww_2] Y
eco_gate clear_drop AND3x1_ASAP7_75t_R [list A clear_base B [eco_reg write_word\[1\] QN] \
  C [eco_reg write_word\[0\] QN]] Y
eco_gate clear_start AND3x1_ASAP7_75t_R [list A clear_base B [eco_reg write_word\[1\] QN] C ww_0] Y
eco_gate clear_beat AND3x1_ASAP7_75t_R [list A clear_base B ww_1 C [eco_reg write_word\[0\] QN]] Y

foreach {counter gate clear} {drop_count u_drop_gate clear_drop start_errors u_start_errors_gate clear_start
                               beat_errors u_beat_errors_gate clear_beat} {
  # not all ones: some QN is 1
  foreach quad {0 1 2 3} {
    set pins {}
    foreach pin {A B C D} bit [list [expr {4 * $quad}] [expr {4 * $quad + 1}] [expr {4 * $quad + 2}] \
                                [expr {4 * $quad + 3}]] {
      lappend pins $pin [eco_reg ${counter}\[$bit\] QN]
    }
    eco_gate ${counter}_low$quad OR4x1_ASAP7_75t_R $pins Y
  }
  eco_gate ${counter}_not_full OR4x1_ASAP7_75t_R [list A ${counter}_low0 B ${counter}_low1 \
    C ${counter}_low2 D ${counter}_low3] Y
  eco_gate ${counter}_open OR3x1_ASAP7_75t_R [list A ${counter}_not_full B $clear \
    C {u_csr.core_csr_rst_n$_DFF_P_/QN}] Y
  eco_gate ${counter}_enable AND2x2_ASAP7_75t_R [list A "u_csr.$gate.u_icg/ENA" B ${counter}_open] Y
  eco_move [list "u_csr.$gate.u_icg/ENA"] ${counter}_enable
}

# ID 0xACB002: read_value[9:8] of word 0 becomes 2'b10, so bit 9 gains the word's select and bit 8
# loses it. The select is read_word == 0.
eco_gate id_sel_a AND4x1_ASAP7_75t_R [list A [eco_reg read_word\[0\] QN] B [eco_reg read_word\[1\] QN] \
  C [eco_reg read_word\[2\] QN] D [eco_reg read_word\[3\] QN]] Y
eco_gate id_sel_b AND4x1_ASAP7_75t_R [list A [eco_reg read_word\[4\] QN] B [eco_reg read_word\[5\] QN] \
  C [eco_reg read_word\[6\] QN] D [eco_reg read_word\[7\] QN]] Y
eco_gate id_sel AND4x1_ASAP7_75t_R [list A id_sel_a B id_sel_b C [eco_reg read_word\[8\] QN] \
  D [eco_reg read_word\[9\] QN]] Y
eco_gate id_sel_n INVx1_ASAP7_75t_R [list A id_sel] Y
eco_gate id_bit8 AND2x2_ASAP7_75t_R [list A [eco_reg axil_rdata\[8\] D] B id_sel_n] Y
eco_gate id_bit9 OR2x2_ASAP7_75t_R [list A [eco_reg axil_rdata\[9\] D] B id_sel] Y
eco_move [list [eco_reg axil_rdata\[8\] D]] id_bit8
eco_move [list [eco_reg axil_rdata\[9\] D]] id_bit9
