Trial synthesis and the entries per die
=======================================

The first synthesis of the full RTL (run ``synth-1``, ENTRIES_PER_DIE = 8, slow corner, func
constraints, register-level clock gates inferred) came out at 123,532 cells against a plan of
about 49,500. The queue unit alone was 88,952 cells:

=====================  ========  ==============  ======  ===========
unit                   estimate  cells           flops   clock gates
=====================  ========  ==============  ======  ===========
queue (32 die queues)  26,000    88,952          17,481  3,279
tracking               3,000     7,569           2,160   314
lookup                 12,000    8,173           3,031   494
buffer                 6,000     7,400           2,024   316
ring                   2,500     2,555           637     51
glue and top           8,883     520             80
total                  49,500    123,532 25,853  4,534
=====================  ========  ==============  ======  ===========

A die queue cost about 2,780 cells, of which 546 were flops. The rest was the rank counters of
the age order, rewritten on every allocation, and hold logic of per-field updates from two
sources. The worst path before repair was -599 ps: one flop of the demand sequencer drove 129
loads through a single inverter into every die's rank logic.

We then reworked the die queue (an age matrix in place of the rank counters, one registered
update per die per cycle, per-die registered apply signals) and set ENTRIES_PER_DIE to 6, the
least the specification accepts and the value nearest 49,500 cells (run ``synth-2``):

========================  ========  ======  ======  ===========
unit                      estimate  cells   flops   clock gates
========================  ========  ======  ======  ===========
queue (32 die queues)     26,000    59,343  13,407  2,285
tracking                  3,000     7,712   2,160   314
lookup                    12,000    8,224   3,031   494
buffer                    6,000     7,462   2,024   316
ring                      2,500     2,663   637     57
glue and top                        8,950   520     80
total                     49,500    94,354  21,779  3,546
========================  ========  ======  ======  ===========

Six entries need one payload store, so the block keeps ten macros. The total stays 1.9 times
the plan's figure. A die queue still costs about 1,750 cells: 406 flops, their output inverters
(the scan-capable flops have only QN) and 69 clock gates come to about 710 cells before any
logic. Reaching the estimate would need fewer stored bits per entry, for example the 17-bit
deadlines in the payload store with an SRAM-based expiry scan. That is an architecture change
and is not made; the cell count is listed as open in the README.

Not checked here: timing after placement (see the placement record), power.
