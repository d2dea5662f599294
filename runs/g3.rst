g3 and x1: copies of clock gates, and skew spent on data paths
===============================================================

g3 added the spare groups at the CSR block and the address generator and let the tree builder copy
clock gates, so that each copy drives its own leaf and sits later in the tree. It made no copy
(175 gates before and after), and detailed routing stopped at 135 violations, two calls in a row,
on M6 at the bottom of the west leg. x1 built the tree of g2's placement again with 40 ps of
useful skew: the builder's rounds and the slack after the tree came out as g2's (-21.3 against
-21.0 ps at the tree). Neither option is kept; the gates were split in the RTL instead (g4).
