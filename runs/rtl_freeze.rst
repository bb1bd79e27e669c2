RTL freeze
==========

The RTL is frozen at commit ``4a4508f``, the last commit that changed ``rtl/``. The first full pass
(runs R04 to R06) called for no RTL change: the gate-level bench passed on the synthesized and the
placed netlists, the crossing check passed with the synchronizers as written, and every change the
pass needed was made in the flow and the constraints. The clock gates are instantiated at x1 and the
flow takes them to x4 before the tree.

After the freeze an RTL change needs a reason from a report, a review row or a failing test, and
is recorded here with it.

Synthesized area
----------------

The outline is sized from this synthesis (``1_synth``, PATTERN_LENGTH 8, hierarchical, run R06):

=====================================  ==============
figure                                 value
=====================================  ==============
instances                              46,871
standard cells                         415,227 um2
ten SRAM macros                        2,657,733 um2
total                                  3,072,960 um2
core at 45% starting utilization       2977 x 2288 um (6.81 mm2), 1.301:1
=====================================  ==============

Changes after the freeze
------------------------

None.
