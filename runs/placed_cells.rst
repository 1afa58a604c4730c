Cells as placed
===============

The specification's 218,000 cells count what is placed, so we count the
final databases by class with ``make count-cells``
(``flow/scripts/count_cells.tcl``). The figures below come from the build of
the run record *Clean build at 520faa0 and the ECO round's port fix*: the
bank's final database of ``520faa0`` and the top's of ``a0e8ece``. Taps,
fill and decaps carry no function and are listed apart.

=========================  ==========  ==========  ===================
Class                      Bank        Top         Block, six banks
=========================  ==========  ==========  ===================
Logic                      36,628      11,880      231,648
Tie cells                  108         145         793
Flops                      7,024       4,825       46,969
Clock gates                109         129         783
Clock tree buffers         1,746       1,747       12,223
Hold buffers               8,338       11,103      61,131
Other repair buffers       2,068       3,680       16,088
Standard cells             56,021      33,509      369,635
SRAMs                      9           0           54
Taps                       1,982       2,480       14,372
Fill                       172,181     708,099     1,741,185
=========================  ==========  ==========  ===================

The block places about 370,000 standard cells against the estimate of
218,000. Synthesis already gave 47,703 cells a bank (run record *First
synthesis and the bank count*), and the layout adds about 8,300 cells a
bank, about as many as its hold buffers. Hold buffers are 17% of the placed
standard cells, and the run record *Hold buffers and the clock tree* traces them to
scan links between flops under different clock gates.

Hold buffers are the instances that the hold repair names ``hold`` with a
number and those that the ECO round names ``eco_*_hold_*``. Clock tree cells
are the buffers and inverters that drive a clock net or carry the tree
builder's names. Other buffers and inverters that synthesis did not name are
repair buffers, and every other standard cell is logic. The script fails on
an instance of no class, which it did once on the tie cells before they had a
class of their own.
