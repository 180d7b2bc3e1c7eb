===================================================================
Run 25: the command order mend, laid out on both levels
===================================================================

1. Cause and fix
================

The repair of the command order in run 22 held a command in the command
unit's request stage while an older append of its flow waited for a slot or
an older read of its flow waited for DRAM, and every command behind it
waited too. Lane requests accepted hundreds of cycles after such a command
were served as before it (four appends to a flow whose OPEN was queued
behind an ATTACH were dropped), and any marked request cost each context
command a cycle, so command streams ran at 2.0 to 3.0 cycles a command while
lanes waited for DRAM or appended, and at 13.5 with one ATTACH of a flow
whose refetch was in flight.

Commands are now numbered in acceptance order, and every read and append
carries the number of the next command at its acceptance. A request waits
(a read in L1, an append at the head of the queue) while a flow command of
its flow accepted before it is in flight, and is then served after it. The
decision of every command is registered and sent to the lanes, the append
unit and the slot directory, and the first younger command of a request's
flow marks it with the open and attached state it found. CLOSE, ATTACH and
DETACH act on the slot directory in the cycle after their decision, and the
miss handler reads no context whose command word is still on its way to
the table. A CLOSE waits only for the older appends of its flow, and OPEN,
ATTACH, DICT_LOAD and DICT_DROP only for reads that a CLOSE or DETACH has
left (commits 9ccd85a and e679e41). The documents state the outcome by
acceptance edges (commits 7ff335a, e753ce0 and the documents of this run).

2. Layout
=========

The first layout of the mend (at commit 9ccd85a) missed setup at the clock
tree stage on 74 ends of the final drop, down to -55 ps. The worst were the
lanes' report of held reads, formed after the late bank grant, the append
port's flow compare between the append pins and the ready registers (-33
ps) and a CLOSE's compare with the queued appends from the command pins
(-44 ps). Commit e679e41 moved each off those paths, and the final drop
then had no failing end at the clock tree stage. Its route and ECOs left
1,772 router markers, nearly all within 20 um of the west edge between y =
100 and 160 um on M3, M5 and M7, among the append data nets of lanes 2 and
3, which the base did not have. Commit 0962530 narrowed the new bus along
the lane band by 36 wires (flows of commands in flight compared by a
six-bit tag), and this run, both levels from synthesis at eight threads
each (`make -j2 release-flow-hwc release-flow-hwc_dict`, 09:23 to 09:48
UTC), routed both levels without a marker.

The following table gives the flow's figures.

==================================  ==============  ==============
Figure                              hwc             hwc_dict
==================================  ==============  ==============
Synthesized cells                   112,810         118,936
Starting utilization                54.0%           56.4%
Placement WNS                       +30.6 ps        +25.9 ps
Global route overflow               none            none
Router markers, wiring faults       0, 0            0, 0
Final setup, hold (flow gate)       +20.3, +10.7    +11.6, +10.0
Clock insertion at SS, spread       328.3, 33.1 ps  342.7, 52.9 ps
Hold buffers                        4,460           5,628
SLVT share                          0.5%            1.0%
Equivalence, final netlist to RTL   38 s            41 s
Scan chains shift                   16 of 16        16 of 16
==================================  ==============  ==============

The flow gate, the floorplan check, the revision comparison (die area and
3,350 pins equal) and the hand-off views passed on both levels. The layout
picture of the README is this run's base.

3. Bench
========

The order checks (appends after an OPEN behind a slow ATTACH, at 60, 150
and 400 cycles; reads after an OPEN behind an older append, after a
reopen, and after a DETACH behind a refetch) and the rate check fail on
the RTL of commit 2db8e8a at both levels::

  4 of 4 appends to flow 3101 accepted 60 cycles after its OPEN were not written and spilled
  read of line 1500 of flow 3111 accepted 302 cycles after its OPEN answered with an error
  read of line 790 of reopened flow 3120 accepted 32 cycles after its OPEN answered with an error
  dictionary read of flow 3131 accepted 62 cycles after its DETACH answered with data

and the streams took 2.00, 1.98, 1.98, 1.995, 13.5 and 3.00 cycles a
command there. On the mended RTL they took 1.00, 1.06, 1.00, 1.02, 1.00 and
1.00 cycles a command, within their limits (1.05 plus three cycles for each
refetch met, at most 1.32). The sign-off allows twelve bench runs, so these
checks run within the `commands` run.

The first function checks of the mend (at commit 0962530) caught 24 of 30
and 25 of 30 mutants, short of 85%. The new survivors were a stuck bit of a
lane's flow tag and a stuck compare of the reads that a DETACH has left.
Two checks were added for them (commit 0c8e518): reads behind a CLOSE that
waits for an older append, on every lane with two flows of opposite tags,
and OPEN and ATTACH streams of other flows beside held reads that a CLOSE
or DETACH left.

4. Not done or unchecked
========================

- The whole sign-off of this run's layouts was not run, so neither level
  of the mended RTL has a verdict.
- The random run keeps lane requests away from commands of their flow, so
  only the directed checks meet the order rule.
- The checks were not run at 24 or 32 slots.
- The message and pipeline models were not changed for the mend.
