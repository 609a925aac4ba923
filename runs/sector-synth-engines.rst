sector-synth-engines
====================

The first synthesis of the complete RTL (commit 0d3af6f) set the number of gather engines.
Each value of ``ENGINES`` was synthesized at the slow corner with the same script.

=========  =======  ==================================================
ENGINES    Cells    Outcome
=========  =======  ==================================================
3          20,280   a six-candidate release at the end of row 31 takes
                    13 edges, over the 12-cycle cluster path
4          26,158   every release within 12 edges
5          30,531   4,373 cells more than four engines
6          35,695   9,537 cells more than four engines
=========  =======  ==================================================

We kept ``ENGINES = 4``, the smallest count that meets the cluster path. The outline in the
floorplan note is derived from the 26,158 cells of this run.
