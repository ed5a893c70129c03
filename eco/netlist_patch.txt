# ======================================================================
# netlist_patch.txt
# Release 1.4 patch on the spare cells of the routed top
# ======================================================================

# Each line moves one pin: instance, pin, the net that it takes and the
# net that it leaves ("-" for none). Spare inputs leave their cluster's
# tie_lo net and spare outputs start new nets named eco_*. Loads of the
# design move only onto those new nets. Net names are those of the
# routed 1.3 top of build r20, whose layout renamed some of them
# (net2300, remap2341).
#
# The error counters load only while an event arrives and the count is
# not all ones:
#   enable = event & ~(low_full & &count_high)
# The flip-flops give QN only, so h<b> below is the QN net of
# count_high[b] of the counter (high bit b low) and low_full_n that of
# low_full. Synthesis folded each event into the next-state logic, in
# both polarities, and the carry into count_high[15] holds the event and
# low_full as well (malformed _04681_, repeated _04789_ with the reset,
# evictions _04468_). That carry cannot be reused, because the enable
# must replace the event inside it, which would close a loop. The
# event-free partial products of the high half are reused instead:
#   malformed  _04662_ = ~&high[8:0]    _04680_ = ~&high[14:8]
#   repeated   _04766_ = ~&high[3:0]
#   evictions  _04467_ = ~&high[14:8]
# An AOI22 with A2 and B2 on its cluster's tie-high net is a NOR2 of A1
# and B1, and an OAI22 with B1 on it is a NOR2 of A1 and A2. An OAI22
# with B2 left on tie_lo is an OAI21:
#   Y = ~((A1 | A2) & B1)
# A NAND2 with B on tie-high is an inverter.
#
# Spare cells: malformed 5, evictions 15, repeated 14, and the tie-high
# of four clusters, 38 in all.

# instance                                    pin  net                                    was

# ----------------------------------------------------------------------
# Malformed counter (index 1), cluster spare_8_7
# ----------------------------------------------------------------------

# high[14:0] and high[15] & low_full
spare_8_7_nor2_0                              Y    eco_malformed_and_0_14                 -
spare_8_7_nor2_0                              A    _04662_                                spare_8_7_tie_lo
spare_8_7_nor2_0                              B    _04680_                                spare_8_7_tie_lo
spare_8_7_nor2_1                              Y    eco_malformed_and_15_full              -
spare_8_7_nor2_1                              A    _00346_                                spare_8_7_tie_lo  # h15
spare_8_7_nor2_1                              B    _02201_                                spare_8_7_tie_lo  # low_full_n
spare_8_7_nand2_0                             Y    eco_malformed_full_n                   -
spare_8_7_nand2_0                             A    eco_malformed_and_0_14                 spare_8_7_tie_lo
spare_8_7_nand2_0                             B    eco_malformed_and_15_full              spare_8_7_tie_lo

# enable_n = ~(event & full_n), event from the existing inverter _09724_
spare_8_7_nand2_1                             Y    eco_malformed_enable_n                 -
spare_8_7_nand2_1                             A    eco_malformed_full_n                   spare_8_7_tie_lo
spare_8_7_nand2_1                             B    _04582_                                spare_8_7_tie_lo
spare_8_7_inv_0                               Y    eco_malformed_enable                   -
spare_8_7_inv_0                               A    eco_malformed_enable_n                 spare_8_7_tie_lo

# Loads of word_malformed's QN behind the layout's buffer rebuffer2300,
# and of its inverter
_09736_                                       A    eco_malformed_enable_n                 net2300
_09756_                                       A2   eco_malformed_enable_n                 net2300
_09766_                                       B    eco_malformed_enable_n                 net2300
_09774_                                       A    eco_malformed_enable_n                 net2300
_09725_                                       A    eco_malformed_enable                   _04582_
_09727_                                       A2   eco_malformed_enable                   _04582_
_13243_                                       A2   eco_malformed_enable                   _04582_

# ----------------------------------------------------------------------
# Evictions counter (index 4), clusters spare_9_8 and spare_10_7
# ----------------------------------------------------------------------

# The bits and _04467_ lie round spare_9_8 and the loads by spare_10_7,
# about 25 um away. Both signals that cross between them leave
# spare_9_8 on an INVx2, so that the wire loads neither a weak spare nor
# the OR5 that drives _04467_.

spare_9_8_tiehi                               H    eco_spare_9_8_tie_hi                   -
spare_10_7_tiehi                              H    eco_spare_10_7_tie_hi                  -

# Pairs of high bits
spare_9_8_nor2_0                              Y    eco_evictions_and_0_1                  -
spare_9_8_nor2_0                              A    _00267_                                spare_9_8_tie_lo  # h0
spare_9_8_nor2_0                              B    _00268_                                spare_9_8_tie_lo  # h1
spare_9_8_nor2_1                              Y    eco_evictions_and_2_3                  -
spare_9_8_nor2_1                              A    _00269_                                spare_9_8_tie_lo  # h2
spare_9_8_nor2_1                              B    _00270_                                spare_9_8_tie_lo  # h3
spare_9_8_nor2_2                              Y    eco_evictions_and_4_5                  -
spare_9_8_nor2_2                              A    _00271_                                spare_9_8_tie_lo  # h4
spare_9_8_nor2_2                              B    _00272_                                spare_9_8_tie_lo  # h5
spare_9_8_aoi22                               Y    eco_evictions_and_6_7                  -
spare_9_8_aoi22                               A1   _00273_                                spare_9_8_tie_lo  # h6
spare_9_8_aoi22                               A2   eco_spare_9_8_tie_hi                   spare_9_8_tie_lo
spare_9_8_aoi22                               B1   _00274_                                spare_9_8_tie_lo  # h7
spare_9_8_aoi22                               B2   eco_spare_9_8_tie_hi                   spare_9_8_tie_lo

# high[7:0], complemented at the wire to spare_10_7
spare_9_8_nand2_0                             Y    eco_evictions_nand_0_3                 -
spare_9_8_nand2_0                             A    eco_evictions_and_0_1                  spare_9_8_tie_lo
spare_9_8_nand2_0                             B    eco_evictions_and_2_3                  spare_9_8_tie_lo
spare_9_8_nand2_1                             Y    eco_evictions_nand_4_7                 -
spare_9_8_nand2_1                             A    eco_evictions_and_4_5                  spare_9_8_tie_lo
spare_9_8_nand2_1                             B    eco_evictions_and_6_7                  spare_9_8_tie_lo
spare_9_8_oai22                               Y    eco_evictions_and_0_7                  -
spare_9_8_oai22                               A1   eco_evictions_nand_0_3                 spare_9_8_tie_lo
spare_9_8_oai22                               A2   eco_evictions_nand_4_7                 spare_9_8_tie_lo
spare_9_8_oai22                               B1   eco_spare_9_8_tie_hi                   spare_9_8_tie_lo
spare_9_8_inv_0                               Y    eco_evictions_nand_0_7                 -
spare_9_8_inv_0                               A    eco_evictions_and_0_7                  spare_9_8_tie_lo

# high[15:8] & low_full, complemented
spare_9_8_inv_1                               Y    eco_evictions_and_8_14                 -
spare_9_8_inv_1                               A    _04467_                                spare_9_8_tie_lo
spare_10_7_nor2_0                             Y    eco_evictions_and_15_full              -
spare_10_7_nor2_0                             A    _00282_                                spare_10_7_tie_lo  # h15
spare_10_7_nor2_0                             B    _02197_                                spare_10_7_tie_lo  # low_full_n
spare_10_7_nand2_0                            Y    eco_evictions_nand_8_full              -
spare_10_7_nand2_0                            A    eco_evictions_and_8_14                 spare_10_7_tie_lo
spare_10_7_nand2_0                            B    eco_evictions_and_15_full              spare_10_7_tie_lo

# The carry into the high half (_09559_ B) starts the longest paths of
# the counter, so it takes enable_n from an OAI21 that drives nothing
# else, event from _09505_. The other loads take the enable from two
# NOR2s beside it, event_n being record_evicted's QN.
spare_10_7_oai22                              Y    eco_evictions_enable_n_carry           -
spare_10_7_oai22                              A1   eco_evictions_nand_0_7                 spare_10_7_tie_lo
spare_10_7_oai22                              A2   eco_evictions_nand_8_full              spare_10_7_tie_lo
spare_10_7_oai22                              B1   _04363_                                spare_10_7_tie_lo  # event
spare_10_7_nor2_1                             Y    eco_evictions_full                     -
spare_10_7_nor2_1                             A    eco_evictions_nand_0_7                 spare_10_7_tie_lo
spare_10_7_nor2_1                             B    eco_evictions_nand_8_full              spare_10_7_tie_lo
spare_10_7_nor2_2                             Y    eco_evictions_enable                   -
spare_10_7_nor2_2                             A    _02196_                                spare_10_7_tie_lo  # event_n
spare_10_7_nor2_2                             B    eco_evictions_full                     spare_10_7_tie_lo
spare_10_7_nand2_1                            Y    eco_evictions_enable_n                 -
spare_10_7_nand2_1                            A    eco_evictions_enable                   spare_10_7_tie_lo
spare_10_7_nand2_1                            B    eco_spare_10_7_tie_hi                  spare_10_7_tie_lo

# Loads of record_evicted's QN and of its inverter
_09559_                                       B    eco_evictions_enable_n_carry           _02196_
_09515_                                       A    eco_evictions_enable_n                 _02196_
_09537_                                       A1   eco_evictions_enable_n                 _02196_
_09539_                                       B    eco_evictions_enable_n                 _02196_
_09550_                                       B    eco_evictions_enable_n                 _02196_
_09506_                                       A    eco_evictions_enable                   _04363_
_09508_                                       A2   eco_evictions_enable                   _04363_
_13231_                                       A2   eco_evictions_enable                   _04363_

# ----------------------------------------------------------------------
# Repeated counter (index 2), clusters spare_8_9 and spare_10_9
# ----------------------------------------------------------------------

spare_8_9_tiehi                               H    eco_spare_8_9_tie_hi                   -
spare_10_9_tiehi                              H    eco_spare_10_9_tie_hi                  -

# Pairs of high bits
spare_10_9_nor2_0                             Y    eco_repeated_and_4_5                   -
spare_10_9_nor2_0                             A    _00367_                                spare_10_9_tie_lo  # h4
spare_10_9_nor2_0                             B    _00368_                                spare_10_9_tie_lo  # h5
spare_10_9_nor2_1                             Y    eco_repeated_and_6_7                   -
spare_10_9_nor2_1                             A    _00369_                                spare_10_9_tie_lo  # h6
spare_10_9_nor2_1                             B    _00370_                                spare_10_9_tie_lo  # h7
spare_8_9_nor2_0                              Y    eco_repeated_and_8_9                   -
spare_8_9_nor2_0                              A    _00371_                                spare_8_9_tie_lo  # h8
spare_8_9_nor2_0                              B    _00372_                                spare_8_9_tie_lo  # h9
spare_8_9_nor2_1                              Y    eco_repeated_and_10_11                 -
spare_8_9_nor2_1                              A    _00373_                                spare_8_9_tie_lo  # h10
spare_8_9_nor2_1                              B    _00374_                                spare_8_9_tie_lo  # h11
spare_8_9_nor2_2                              Y    eco_repeated_and_12_13                 -
spare_8_9_nor2_2                              A    _00375_                                spare_8_9_tie_lo  # h12
spare_8_9_nor2_2                              B    _00376_                                spare_8_9_tie_lo  # h13
spare_8_9_aoi22                               Y    eco_repeated_and_14_15                 -
spare_8_9_aoi22                               A1   _00377_                                spare_8_9_tie_lo  # h14
spare_8_9_aoi22                               A2   eco_spare_8_9_tie_hi                   spare_8_9_tie_lo
spare_8_9_aoi22                               B1   _00378_                                spare_8_9_tie_lo  # h15
spare_8_9_aoi22                               B2   eco_spare_8_9_tie_hi                   spare_8_9_tie_lo

# Nibbles, complemented
spare_10_9_nand2_0                            Y    eco_repeated_nand_4_7                  -
spare_10_9_nand2_0                            A    eco_repeated_and_4_5                   spare_10_9_tie_lo
spare_10_9_nand2_0                            B    eco_repeated_and_6_7                   spare_10_9_tie_lo
spare_8_9_nand2_0                             Y    eco_repeated_nand_8_11                 -
spare_8_9_nand2_0                             A    eco_repeated_and_8_9                   spare_8_9_tie_lo
spare_8_9_nand2_0                             B    eco_repeated_and_10_11                 spare_8_9_tie_lo
spare_8_9_nand2_1                             Y    eco_repeated_nand_12_15                -
spare_8_9_nand2_1                             A    eco_repeated_and_12_13                 spare_8_9_tie_lo
spare_8_9_nand2_1                             B    eco_repeated_and_14_15                 spare_8_9_tie_lo

# high[7:0], high[15:8] and their complement
spare_10_9_nor2_2                             Y    eco_repeated_and_0_7                   -
spare_10_9_nor2_2                             A    _04766_                                spare_10_9_tie_lo
spare_10_9_nor2_2                             B    eco_repeated_nand_4_7                  spare_10_9_tie_lo
spare_10_9_aoi22                              Y    eco_repeated_and_8_15                  -
spare_10_9_aoi22                              A1   eco_repeated_nand_8_11                 spare_10_9_tie_lo
spare_10_9_aoi22                              A2   eco_spare_10_9_tie_hi                  spare_10_9_tie_lo
spare_10_9_aoi22                              B1   eco_repeated_nand_12_15                spare_10_9_tie_lo
spare_10_9_aoi22                              B2   eco_spare_10_9_tie_hi                  spare_10_9_tie_lo
spare_10_9_nand2_1                            Y    eco_repeated_nand_0_15                 -
spare_10_9_nand2_1                            A    eco_repeated_and_0_7                   spare_10_9_tie_lo
spare_10_9_nand2_1                            B    eco_repeated_and_8_15                  spare_10_9_tie_lo

# enable_n = ~((nand_0_15 | low_full_n) & event), the event being
# decide_valid & decide_repeat from the existing inverter _09828_
spare_10_9_oai22                              Y    eco_repeated_enable_n                  -
spare_10_9_oai22                              A1   eco_repeated_nand_0_15                 spare_10_9_tie_lo
spare_10_9_oai22                              A2   _02204_                                spare_10_9_tie_lo  # low_full_n
spare_10_9_oai22                              B1   _04686_                                spare_10_9_tie_lo
spare_10_9_inv_0                              Y    eco_repeated_enable                    -
spare_10_9_inv_0                              A    eco_repeated_enable_n                  spare_10_9_tie_lo

# Loads of the event's two nets within this counter; the event keeps
# its loads in u_context and elsewhere
_09871_                                       D    eco_repeated_enable_n                  _04685_
_09881_                                       A    eco_repeated_enable_n                  _04685_
remap2341                                     B    eco_repeated_enable_n                  _04685_
_09830_                                       B    eco_repeated_enable                    _04686_
_09832_                                       A1   eco_repeated_enable                    _04686_
_13259_                                       A1   eco_repeated_enable                    _04686_

# ----------------------------------------------------------------------
# Revision fields
# ----------------------------------------------------------------------

# ID[0] from 0 to 1, so that ID[7:0] reads 0x01
u_ahb.g_id_revision[0].u_revision.g_low.u_tie       L  -                                          u_ahb.g_id_revision[0].u_revision.value
u_ahb.g_id_revision[0].u_revision.g_low.u_other     H  u_ahb.g_id_revision[0].u_revision.value    _08217_

# IDCODE[28] from 1 to 0 and IDCODE[29] from 0 to 1, so that
# IDCODE[31:28] reads 4'h2
u_tap.g_idcode_version[0].u_revision.g_high.u_tie   H  -                                          u_tap.g_idcode_version[0].u_revision.value
u_tap.g_idcode_version[0].u_revision.g_high.u_other L  u_tap.g_idcode_version[0].u_revision.value _08219_
u_tap.g_idcode_version[1].u_revision.g_low.u_tie    L  -                                          u_tap.g_idcode_version[1].u_revision.value
u_tap.g_idcode_version[1].u_revision.g_low.u_other  H  u_tap.g_idcode_version[1].u_revision.value _08218_
