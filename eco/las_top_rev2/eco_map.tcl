# Revision 2 of the top, mapped onto release 1.4's routed top: each entry
# connects one pin of a placed cell to a net, cutting it from the net it was
# on. Nets named rev2_* are new. Cells and nets are those of release 1.4's
# layout; the specification's section on revision 2 gives each gate's logic,
# distance and timing.
set eco_connections {}

# ERRORS, write one to clear by field (spare cluster 5, beside both counters).
# In release 1.4 net26404 is the clear's complement (!clear_errors) and reaches
# both counters; _00261_ and _00277_ are the complements of write data bits 0
# and 16 (the registers' QN); net10435 is the core reset's complement.
lappend eco_connections \
  {spare_c05_or2x2_0 A net26404} \
  {spare_c05_or2x2_0 B _00261_} \
  {spare_c05_or2x2_0 Y rev2_clear_dropped_n} \
  {spare_c05_nor2x1_0 A net26404} \
  {spare_c05_nor2x1_0 B _00277_} \
  {spare_c05_nor2x1_0 Y rev2_clear_zero_reads} \
  {spare_c05_invx1_0 A rev2_clear_zero_reads} \
  {spare_c05_invx1_0 Y rev2_clear_zero_reads_n} \
  {spare_c05_and2x2_0 A net10435} \
  {spare_c05_and2x2_0 B rev2_clear_zero_reads_n} \
  {spare_c05_and2x2_0 Y rev2_keep_zero_reads}

# the dropped-write counter's loads of the clear take the field's own clear
lappend eco_connections \
  {_23194_ B rev2_clear_dropped_n} \
  {_23211_ A rev2_clear_dropped_n} \
  {_23213_ A1 rev2_clear_dropped_n}

# the zero-read counter's loads take the upper field's clear; its buffer of
# the reset-and-no-clear term is fed from the spare AND, and the dropped-write
# counter's loads on that buffer go back to the term's own net (_10833_)
lappend eco_connections \
  {_23271_ A1 rev2_clear_zero_reads_n} \
  {_23271_ B2 rev2_clear_zero_reads} \
  {load_slew31688 A rev2_keep_zero_reads} \
  {_23209_ A1 _10833_} \
  {_23246_ A _10833_} \
  {_23249_ A _10833_} \
  {_23251_ C _10833_} \
  {_23254_ A _10833_} \
  {_23255_ A1 _10833_} \
  {_23255_ B1 _10833_}

# ID reads 0x4C415302. Bit 0 loses the ID address term: the AND5 that gives
# its complement takes its fifth input from its fourth (_10502_) in place of
# !(address == 0x00). Bit 1 gains the term: a spare AO22 of cluster 8 ORs
# (address == 0x00) && !write (_10503_, net6111) into the read value.
lappend eco_connections \
  {_22866_ E _10502_} \
  {spare_c08_ao22x1_0 A1 _10503_} \
  {spare_c08_ao22x1_0 A2 net6111} \
  {spare_c08_ao22x1_0 B1 _10537_} \
  {spare_c08_ao22x1_0 B2 _10537_} \
  {spare_c08_ao22x1_0 Y rev2_read_bit1} \
  {_22899_ A1 rev2_read_bit1}

# IDCODE 0x24C41001 (spare cluster 4). In Capture-DR with IDCODE selected,
# data_shift[28] now loads 0 and data_shift[29] loads 1. net11533 is
# state == Capture-DR, _14634_ is !instruction[1] && instruction[0], and
# _04047_ and _04046_ are the complements of instruction[3] and [2].
lappend eco_connections \
  {spare_c04_nand2x1_0 A net11533} \
  {spare_c04_nand2x1_0 B _14634_} \
  {spare_c04_nand2x1_0 Y rev2_capture_low_n} \
  {spare_c04_nand2x1_1 A _04047_} \
  {spare_c04_nand2x1_1 B _04046_} \
  {spare_c04_nand2x1_1 Y rev2_instruction_high} \
  {spare_c04_nor2x1_0 A rev2_capture_low_n} \
  {spare_c04_nor2x1_0 B rev2_instruction_high} \
  {spare_c04_nor2x1_0 Y rev2_capture_idcode} \
  {spare_c04_invx1_0 A rev2_capture_idcode} \
  {spare_c04_invx1_0 Y rev2_capture_idcode_n} \
  {spare_c04_and2x2_0 A _14728_} \
  {spare_c04_and2x2_0 B rev2_capture_idcode_n} \
  {spare_c04_and2x2_0 Y rev2_idcode_bit28} \
  {spare_c04_or2x2_0 A _14731_} \
  {spare_c04_or2x2_0 B rev2_capture_idcode} \
  {spare_c04_or2x2_0 Y rev2_idcode_bit29} \
  {u_tap.data_shift\[28\]$_DFFE_PN0P_ D rev2_idcode_bit28} \
  {u_tap.data_shift\[29\]$_DFFE_PN0P_ D rev2_idcode_bit29}
