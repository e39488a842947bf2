.. ==========================================================================
.. design_review.rst : design review findings and their cover
.. ==========================================================================

=======================
Nihal-TCE Design Review
=======================

The plan in the Nihal-TCE Specification was checked against the requirements by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Every fault that a case could show is listed below with
its severity, the fix now in the specification and the test or run that covers
it. DR-14 to DR-16 were found later, also by reading the plan, and are fixed in
the same way. The fixes are stated as built, with G = 12 and four weight buses.
Testbench runs are named by their ``+test`` plusarg and test cases by their
names.

1. Findings
===========

The findings and their cover are listed below.

+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| ID    | Failing case                         | Severity | Fix                              | Covered by                       |
+=======+======================================+==========+==================================+==================================+
| DR-1  | With H = W = 2 and C = 8 the last    | High     | A flush token with ``tok_row``   | ``shapes`` with H = W = 1, 2 and |
|       | two column pairs of a row leave only |          | and ``tok_zero`` follows the     | 15 (``shape_1x1x1``,             |
|       | with the next row's first token, and |          | last pixel of the last group,    | ``shape_2x2x8``,                 |
|       | no token follows the layer's last    |          | and the layer's first token      | ``shape_15x15x1``), checking     |
|       | pixel. Sixteen positions (rows 2H -  |          | (``tok_start``) clears the       | every position of the frame and  |
|       | 2 to 2H + 1, columns 2W - 2 to 2W +  |          | window and exports nothing.      | ``res_tlast``. ``patterns`` with |
|       | 1) never stream and ``res_tlast``    |          |                                  | five layers back to back.        |
|       | never comes. The layer's first token |          |                                  |                                  |
|       | also exported a window that had      |          |                                  |                                  |
|       | never been cleared.                  |          |                                  |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-2  | The first token of group 1 looked    | High     | Every token carries its group's  | ``shapes`` with C = 64           |
|       | like the first token of a row of     |          | weight set (``tok_set`` = g mod  | (``shape_1x1x64``,               |
|       | group 0, so a tile could not tell    |          | 2). The set changes at the       | ``shape_3x6x64``) and with C not |
|       | when to change weight sets.          |          | group's first token, whose row   | a multiple of 12                 |
|       |                                      |          | export still takes the old       | (``shape_2x2x20``,               |
|       |                                      |          | window.                          | ``shape_15x1x13``,               |
|       |                                      |          |                                  | ``shape_1x15x3``), compared with |
|       |                                      |          |                                  | the model. ``workload``.         |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-3  | When every pixel has at most one     | High     | Exports are paced in advance by  | ``patterns`` with the all-zero   |
|       | nonzero activation, an export        |          | two credits at the feeder. A     | layer ``zero_4x5x16`` and one    |
|       | arrives every cycle. A stall that    |          | row's first token takes two, a   | nonzero per pixel in             |
|       | reached the tiles three or four      |          | pixel's first token one, and the | ``single_7x7x24``. ``shapes``    |
|       | cycles later let two or three        |          | sequencer returns one in the     | with C = 1 and 3. The RTL        |
|       | exports overwrite pending ones.      |          | write cycle of each export's     | assertion against a push into a  |
|       |                                      |          | phase U.                         | full export FIFO.                |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-4  | With ``res_tready`` low for 20       | High     | The hold registers and the skid  | ``pressure`` with random         |
|       | cycles in the last group, the hold   |          | buffer are gated by their own    | ``res_tready``, including long   |
|       | registers and the skid buffer        |          | load and pop, the weight slots   | low stretches at each row change |
|       | filled, and the stall closed their   |          | by the weight strobe, and only   | and through the last row.        |
|       | own clock gates, so they could never |          | the token path follows the token |                                  |
|       | drain. A stall during a weight load  |          | valid.                           |                                  |
|       | also dropped kernel words.           |          |                                  |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-5  | The token of an all-zero pixel must  | High     | A no-product flag (``tok_zero``) | ``patterns`` with                |
|       | be valid so that the window shifts,  |          | makes the token add zero.        | ``alternate_5x6x12``, where each |
|       | but the held product register then   |          |                                  | nonzero pixel is followed by an  |
|       | added the previous product again.    |          |                                  | all-zero pixel, and the all-zero |
|       |                                      |          |                                  | layer.                           |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-6  | A fabric reset that returned a start | High     | A four-phase start request, a    | ``core_reset`` and               |
|       | toggle to 0 started a second layer,  |          | core that starts only on a       | ``fabric_reset``: each reset     |
|       | a core reset restarted an aborted    |          | request that it has seen rise    | alone in mid-traffic, both       |
|       | layer, status read idle for three to |          | after its reset, BUSY read as    | together at their minimum        |
|       | four ``hclk`` cycles after a start,  |          | request or acknowledge or core   | lengths, and an access in the    |
|       | and the first write after            |          | busy or core reset, and          | first cycle after each reset.    |
|       | ``hresetn`` was dropped while the    |          | ``hresetn`` used directly as a   | ``handshake``: ``rst_n`` in each |
|       | register file was still in reset.    |          | synchronous reset released on an | ``clk`` cycle of a start         |
|       |                                      |          | ``hclk`` edge.                   | handshake. ``fabric_reset``:     |
|       |                                      |          |                                  | ``hresetn`` in each ``hclk``     |
|       |                                      |          |                                  | cycle of one. Every START is     |
|       |                                      |          |                                  | followed by two STATUS reads and |
|       |                                      |          |                                  | a poll.                          |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-7  | With H = W = 1 and C = 64 a group    | High     | A loaded flag per weight set,    | ``shapes`` with                  |
|       | lasts about 12 cycles while the next |          | on which the feeder waits        | ``shape_1x1x64``. ``weights``,   |
|       | weight set takes 128 cycles to load. |          | before a group's first token,    | which offers ``wgt_`` beats      |
|       | A ``wgt_`` beat taken during a layer |          | and ``wgt_tready`` low while a   | during a layer.                  |
|       | could also steal a read cycle or     |          | layer runs. At G = 12 a set      |                                  |
|       | overwrite a kernel not yet read.     |          | loads in 48 cycles on four       |                                  |
|       |                                      |          | weight buses, and the feeder     |                                  |
|       |                                      |          | still waits at H = W = 1.        |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-8  | Filling the weight SRAMs inside the  | Medium   | Weights are loaded before the    | ``workload`` and ``sparse``,     |
|       | measured window moved the dense      |          | first ``act_`` beat,             | which print the two figures      |
|       | figure from about 255 to about 238,  |          | ``res_tready`` is held high, the | (252.3 and 99.8 at G = 12).      |
|       | and without a stated density the     |          | sparse input has density 1/4     |                                  |
|       | sparse figure could exceed 100% and  |          | with a fixed seed, and in the    |                                  |
|       | bound nothing.                       |          | last row each pixel counts at    |                                  |
|       |                                      |          | least eight cycles and the       |                                  |
|       |                                      |          | flush's second export eight.     |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-9  | With ``act_tvalid`` high on half of  | High     | Partial load offers beats at     | The power script's partial-load  |
|       | the cycles the feeder still stays    |          | half the rate that dense input   | run on ``partial``, which also   |
|       | full, because one beat lasts G       |          | consumes them, so tokens reach   | prints the token duty cycle.     |
|       | cycles, so partial load runs at      |          | the tiles on half of the cycles. |                                  |
|       | about 100% of full load.             |          |                                  |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-10 | Sinks planned from 450 to 550 ps     | High     | Every sink is aimed at 480 to    | The clock insertion and skew     |
|       | read 150 ps of skew with 5% OCV, and |          | 520 ps at SS, and the trunk runs | script on the flat layout at SS  |
|       | the top trunk at the default clock   |          | on M6 and M7 with large buffers. | and FF.                          |
|       | wire RC takes over 450 ps across     |          |                                  |                                  |
|       | about 620 um.                        |          |                                  |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-11 | About 2,600 flops of skid buffer and | Medium   | The east end is 20 um long and   | The floorplan check of placed    |
|       | output register need about 1,780 um² |          | full height.                     | utilization by region, and the   |
|       | at 58%, against 1,000 um² drawn at   |          |                                  | placed layout picture.           |
|       | the east end.                        |          |                                  |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-12 | The top is about 17,000 cells before | Medium   | The estimate is stated, and SRAM | The first synthesis count, and   |
|       | hold repair, not 15,000, and five    |          | hold repair is sized from the 40 | the hold buffer count after the  |
|       | delay cells on each of the 138       |          | ps clock window, mainly on write | first clock tree.                |
|       | inputs of 20 SRAMs would add about   |          | data, at about 7,700 cells. The  |                                  |
|       | 13,800 more.                         |          | first synthesis gave 21,471      |                                  |
|       |                                      |          | cells.                           |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-13 | A tile has about 256 x G + 1,300     | Low      | The chain count follows the      | The chain check of the floorplan |
|       | flops, so 12 chains hold about 322   |          | chosen G at no more than 300     | check in CI.                     |
|       | flops at G = 10 and 365 at G = 12,   |          | flops a chain. At G = 12 the     |                                  |
|       | over the limit of 320.               |          | tile has 4,447 flops in 15       |                                  |
|       |                                      |          | chains of at most 297, and the   |                                  |
|       |                                      |          | macro has 260 scan ports.        |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-14 | In the last group's last row both    | High     | The credit returns in the write  | ``pressure`` with ``res_tready`` |
|       | blocks of an export go to the one    |          | cycle of phase U, and in the     | low in the last row. The RTL     |
|       | hold register of each bank. With     |          | last group's last row in the     | assertion against a push into a  |
|       | ``res_tready`` holding the hold      |          | write cycle of phase L. A phase  | full export FIFO.                |
|       | register full, phase L waits while   |          | that targets the hold register   |                                  |
|       | the credit returned at the start of  |          | starts only when the hold        |                                  |
|       | phase U is already back at the       |          | register is sure to be free at   |                                  |
|       | feeder, so a token sent on it can    |          | its write cycle. A slot is thus  |                                  |
|       | push an export into a slot that is   |          | popped within two cycles of its  |                                  |
|       | still occupied.                      |          | credit's return, and a token     |                                  |
|       |                                      |          | sent on that credit pushes its   |                                  |
|       |                                      |          | export at the end of the fourth  |                                  |
|       |                                      |          | cycle after it at the earliest.  |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-15 | A START pending when the core was    | High     | After its reset the core         | ``core_reset`` with a START      |
|       | reset left the request high. The     |          | acknowledges a request that is   | written in ``rst_n`` and STARTs  |
|       | core waited for the request to fall  |          | already high without starting a  | in the last cycles of ``rst_n``  |
|       | before accepting another, and the    |          | layer, so the start is discarded | and just after it. ``handshake`` |
|       | register file waited for an          |          | and BUSY returns to 0. BUSY also | with ``rst_n`` in each cycle of  |
|       | acknowledge, so the four-phase       |          | reads 1 while the core is in     | the handshake.                   |
|       | handshake deadlocked with BUSY stuck |          | reset, so a START written then   |                                  |
|       | at 1.                                |          | is refused with REFUSED set      |                                  |
|       |                                      |          | instead of left pending.         |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-16 | A fabric reset just after a START    | High     | SHAPE is not cleared by          | ``fabric_reset`` with            |
|       | cleared SHAPE, or let a new SHAPE    |          | ``hresetn`` and cannot be        | ``hresetn`` in each ``hclk``     |
|       | write land, while the core was about |          | written while BUSY, and a        | cycle after a START and in       |
|       | to capture it, so a layer could run  |          | running layer finishes with BUSY | mid-layer. ``registers`` with    |
|       | with a cleared or changing shape.    |          | held by the synchronized core    | SHAPE writes while BUSY.         |
|       |                                      |          | busy. ``hresetn`` lasts at least |                                  |
|       |                                      |          | 3 ``hclk`` cycles, so BUSY shows |                                  |
|       |                                      |          | a layer started by a START just  |                                  |
|       |                                      |          | before the reset from the first  |                                  |
|       |                                      |          | transfer after it.               |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+

2. Floorplan review
===================

The floorplan of Section 10, with all 20 SRAMs in the spine, was reviewed in
the same way against the requirements alone. The findings and their cover are
listed below.

+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| ID    | Failing case                         | Severity | Fix                              | Covered by                       |
+=======+======================================+==========+==================================+==================================+
| DR-17 | The clock window was not split       | High     | Both levels get a clock balance  | The flat clock check             |
|       | between the tile and the top. Tile   |          | stage on the routed database     | ``clock_skew_ss`` on the routed  |
|       | flops sit 154 to 188 ps behind their |          | that moves each group of sinks   | levels.                          |
|       | pin, so with the derates a tile      |          | into the window by its driver's  |                                  |
|       | alone takes about 81 ps of the 100   |          | size and threshold flavor, or a  |                                  |
|       | ps skew limit, and the routed macro  |          | delay cell ahead of it. The top  |                                  |
|       | read 106.8 ps on the first floorplan |          | counts each tile's earliest and  |                                  |
|       | and 120 ps on this one.              |          | latest flop. Section 13 gives    |                                  |
|       |                                      |          | the split.                       |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-18 | The outline's stacks were said to be | Medium   | The first column and the die are | The floorplan check ``tile pins  |
|       | rounded to whole sites, but 33.016   |          | rounded, and the text now says   | on tracks`` on the placed top    |
|       | um and 66.052 um are not, so tiles 1 |          | so. The tile pitch keeps every   | (every M5 pin of all 16 tiles),  |
|       | to 7 might sit off the top's M5      |          | tile pin on a track.             | and sign-off DRC and routing of  |
|       | tracks, and SRAM pins off the M4     |          |                                  | the SRAM pins.                   |
|       | grid.                                |          |                                  |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-19 | The weight buses reach 200 to 250 um | Low      | Figures corrected in Section 10. | Sign-off setup at SS on the      |
|       | to the farther of their columns, not |          | Storing each kernel word in the  | routed top.                      |
|       | 170 um, and each weight gap faces    |          | SRAM of its own column pair      |                                  |
|       | 532 SRAM pins, not a few nets.       |          | would shorten the buses, but     |                                  |
|       |                                      |          | changes the frozen RTL, and the  |                                  |
|       |                                      |          | path fits the cycle.             |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-20 | Hold repair was sized at SS only.    | Low      | The flow repairs hold at SS and  | Sign-off hold at FF and SS on    |
|       | The SRAM's 50 ps hold stays 50 ps at |          | FF with both corners loaded, on  | the routed top.                  |
|       | FF while the flops get faster, so FF |          | the global routes and again on   |                                  |
|       | binds.                               |          | the extracted routes. The cell   |                                  |
|       |                                      |          | count of the routed run replaces |                                  |
|       |                                      |          | the estimate.                    |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-21 | The budget's wire figures fall below | Low      | None in the budget, which is an  | Sign-off setup at SS and the     |
|       | the geometry: the hold register to   |          | estimate. The routed layout is   | flat timing check on the routed  |
|       | ``res_`` runs up to about 675 um,    |          | timed as built.                  | levels.                          |
|       | and ``exp_data`` up to about 120 um  |          |                                  |                                  |
|       | in columns 1 and 5. Sections 16.7    |          |                                  |                                  |
|       | and 16.8 also use different clock-   |          |                                  |                                  |
|       | to-output and wire constants.        |          |                                  |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-22 | The spine's remainder was given as   | Low      | Corrected in Section 16.4.       | None needed.                     |
|       | 0.43 um. It is 0.128 um.             |          |                                  |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-23 | The feed-point counts of Section 11  | Low      | 72 VDD and 55 VSS points on the  | Sign-off ``ir`` on the routed    |
|       | were those of the earlier 649.5 um   |          | 581.472 um outline, in the sign- | top.                             |
|       | outline.                             |          | off configuration and Section    |                                  |
|       |                                      |          | 11.                              |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+

3. Layer counters review
========================

The layer counters of release 1.1 (Nihal-TCE Specification, Section 9.5) and
the patched RTL were reviewed in the same way, by directed simulations of the
engine. The cases were reads in every ``hclk`` cycle around a layer's end, each
reset alone and both together in mid-layer and in each cycle around the capture
of the counts, refused STARTs, long result back-pressure across a layer's end,
the largest legal layer, the counted window with ``act_tvalid`` held low after
the START, the offsets next to the two registers, and a model in which each
crossing path is delayed within its 1,000 ps bound. The fault found and its
cover are listed below.

+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| ID    | Failing case                         | Severity | Fix                              | Covered by                       |
+=======+======================================+==========+==================================+==================================+
| DR-24 | Layer 2 x 3 x 20 is reported, layer  | Low      | The Interface Specification,     | Runs core_reset and handshake:   |
|       | 3 x 4 x 24 is started, and rst_n     |          | Section 8.3, and the reset table | the rule of Section 6.1 of the   |
|       | falls for 8 cycles before the clk    |          | of the Specification, Section    | test plan is applied at every    |
|       | edge that takes its res_tlast beat.  |          | 9.5, give the outcome by         | core reset, whatever the edge of |
|       | The beat is still taken at any of    |          | the edge that takes the          | the res_tlast beat. The sweep of |
|       | the first five edges after the fall  |          | res_tlast beat, with edges       | rst_n over each clk cycle around |
|       | (Nihal-TCE Interface Specification,  |          | counted as in Section 8.1. The   | the beat ran in the review's     |
|       | Section 8.1), so every result beat   |          | beat can be taken up to the 5th  | directed simulations, not in the |
|       | arrives, although its Section 8.3    |          | clk edge after rst_n falls.      | testbench.                       |
|       | says that res_tlast never comes and  |          | Taken at the 2nd to 5th edge,    |                                  |
|       | the reset table of Section 9.5 says  |          | the layer is not reported. Taken |                                  |
|       | that a running layer is not          |          | at the 1st edge, or taken before |                                  |
|       | reported. With the beat at the 2nd   |          | rst_n falls with BUSY still at 1 |                                  |
|       | to 5th edge the layer is never       |          | when it falls, either that       |                                  |
|       | reported. With the beat at the 1st   |          | layer's counts or the previous   |                                  |
|       | edge it is not reported when both    |          | values are read, each whole. The |                                  |
|       | crossings have equal delays, but is  |          | RTL is unchanged.                |                                  |
|       | reported in 8 of the 60 clock        |          |                                  |                                  |
|       | alignments tried when ``ack_c``      |          |                                  |                                  |
|       | crosses in 50 ps and                 |          |                                  |                                  |
|       | ``counts_valid`` in 950 ps, both     |          |                                  |                                  |
|       | within the 1,000 ps bound. The       |          |                                  |                                  |
|       | table's other window ends at the     |          |                                  |                                  |
|       | capture, which the ports do not      |          |                                  |                                  |
|       | show, so a testbench that counts     |          |                                  |                                  |
|       | CYCLES from the ports has no rule    |          |                                  |                                  |
|       | for these layers.                    |          |                                  |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+

4. Release 1.1 review
=====================

The 1.1 ECO record, its frozen table and goals, the count of its changes,
row DR-24 and the counter testbench were read, with the 1.1 README and
release notes, before release 1.2 was planned. No flow was run in that
review. Its findings and their cover are listed below.

+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| ID    | Finding                              | Severity | Fix or reason                    | Covered by                       |
+=======+======================================+==========+==================================+==================================+
| DR-25 | The 1.1 views time a gate's inputs   | Low      | Measured before release 1.2:     | ``make leakage-1.1``, Section 3  |
|       | that carry one net one by one, the   |          | 2,327 such gates in the top and  | of its report                    |
|       | 1.0 views jointly. Synthesis tied    |          | 1,551 in each tile, 2.6% of the  |                                  |
|       | two inputs of 2,327 gates of the     |          | leakage. A threshold swap cannot |                                  |
|       | top to one net, at a cost not yet    |          | mend them; a later base from a   |                                  |
|       | measured.                            |          | new synthesis could.             |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-26 | The skew at SS has 3.1 ps left, so   | Medium   | Release 1.2 keeps every clock    | Own clock tree check on the 1.2  |
|       | any later change to the clock tree   |          | tree cell and every register,    | layout: 520.3 / 96.9 ps SS and   |
|       | or its loads can break it.           |          | and no swapped cell loads a      | 328.6 / 68.8 ps FF, as in 1.1    |
|       |                                      |          | clock net.                       |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-27 | Release 1.0 held no spare cells and  | Low      | Stated again in the 1.2          | Integration notes, Section 11    |
|       | 1.1 added none, so no later change   |          | integration notes; 1.2 adds none |                                  |
|       | can be metal-only.                   |          | either.                          |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+

5. Release 1.3 plan review
==========================

The spare-cell plan (Nihal-TCE Specification, Section 19) was reviewed before
its layout stage against the requirements, the specification and the targets
of release 1.3, by working cases on release 1.2's sign-off timing tables, flat
timing report, routed DEFs and the kit's Liberty and LEF files. No layout or
sign-off tool was run in that review. Its findings and their cover are listed
below; Section 19 holds the fixes.

+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| ID    | Failing case                         | Severity | Fix                              | Covered by                       |
+=======+======================================+==========+==================================+==================================+
| DR-28 | The named logic's slack was read at  | High     | Slack is taken into and out of   | Section 19.1 table, from run 7's |
|       | paths into its registers only. Paths |          | the named registers, and Section | sign-off timing tables. No trial |
|       | out of them have 14.6 to 39.4 ps     |          | 19.3 states which logic each     | change on a thin path was run;   |
|       | (``mul_row`` to ``window`` 18.3 ps,  |          | bound serves. The thin paths are | the run record lists it.         |
|       | ``first_write`` to an SRAM's write   |          | not served at the bound.         |                                  |
|       | data 18.8 ps), which a spare at the  |          |                                  |                                  |
|       | bound cannot meet.                   |          |                                  |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-29 | The reach delay used ``AO22x1``      | High     | d(L) is driven by the flop's     | Section 19.3; each later use is  |
|       | (5.33 ps/fF), but the flop's ``QN``  |          | ``QN``, and the spare gate's own | timed by sign-off.               |
|       | is weaker (6.15 ps/fF), and a fix    |          | delay is stated as a cost the    |                                  |
|       | also pays the gate's own delay (up   |          | slack must cover.                |                                  |
|       | to 51 ps for the mux).               |          |                                  |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-30 | Later use allowed M6, M7, V5 and V6  | High     | The tile's changes use M2 to M5  | Section 19.7; the 1.3 tie        |
|       | in the tile, whose routing ends at   |          | and V1 to V4, the top's M2 to M7 | wiring holds to M2 and M3        |
|       | M5 under the top's M6 straps.        |          | and V1 to V6.                    | (sign-off frozen layer items).   |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-31 | Reach was judged at group centres;   | Medium   | The plan measures reach on the   | Own reach check on the routed    |
|       | with keep-outs a tile flop lands     |          | placed spares and adds groups    | database (``make sp-reach``) and |
|       | 11.7 um away and a cell lies 18.2 um |          | until every kind meets the       | its bad case with one group      |
|       | from the nearest spare flop.         |          | bound.                           | taken out (``make                |
|       |                                      |          |                                  | sp-reach-bad``).                 |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-32 | Section 12 said every flop is on a   | Medium   | Section 12 names functional      | Scan shift simulation of the 1.3 |
|       | chain, and a used spare flop had no  |          | flops; Section 19.7 stitches a   | netlists (chains unchanged).     |
|       | way onto one.                        |          | used flop into its clock's chain |                                  |
|       |                                      |          | by metal.                        |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-33 | The tied clock was argued from 216   | Low      | Redone with 24 flops a tile and  | Own clock tree check on the 1.3  |
|       | flops a tile, where there are 24.    |          | 0.7 ps a flop on a ``BUFx12f``   | layouts: insertion and skew as   |
|       |                                      |          | leaf.                            | in 1.2.                          |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-34 | The group leakage left out the nine  | Low      | 15.26 nW a group.                | ``power_mw`` goals of            |
|       | tie cells (15.260 against 15.25 nW). |          |                                  | ``tce_tile_spares`` and          |
|       |                                      |          |                                  | ``tce_spares``.                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-35 | Read literally, the keep-out under   | Low      | The rule names signal wires and  | The plan reads signal nets only; |
|       | released M1 and M2 wires also covers |          | vias; the rails do not count.    | the tie routing of both levels   |
|       | the supply rails on every row edge.  |          |                                  | reached every spare pin.         |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-36 | The 34.1 ps counter path was called  | Low      | Named as the stop path from      | Section 19.1.                    |
|       | the carry of the cycle count; it is  |          | ``layer_done``.                  |                                  |
|       | the stop path from ``layer_done``.   |          |                                  |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+

6. Release 1.4 plan review
==========================

The plan of the framing check on the spares (Nihal-TCE Specification,
Sections 9.6 and 20) was reviewed against the requirements, the
specification and the targets of release 1.4, by working cases through the
RTL patch, the gate list, the change stage's plan and route outputs, the
1.3 and 1.4 layouts, the kit's Liberty and the timing facts of two sign-off
runs of the development layout. No tool was run in that review. Its findings
and their cover are listed below; Sections 9.6 and 20 hold the fixes.

+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| ID    | Failing case                         | Severity | Fix                              | Covered by                       |
+=======+======================================+==========+==================================+==================================+
| DR-37 | The fabric clock's leaf took a spare | High     | The buffer takes the net that    | Sign-off ``clocks`` of the 1.4   |
|       | buffer and was routed again on other |          | feeds the leaf's buffer, and the | configuration.                   |
|       | layers; its clock slew at TT rose    |          | leaf keeps its wiring (Section   |                                  |
|       | from 58.0 to 63.9 ps on 74 pins,     |          | 20.3).                           |                                  |
|       | over 60 ps.                          |          |                                  |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-38 | 535 released endpoints lost over 1   | Medium   | Section 20.6 states that         | ``make fr-slack-change`` on both |
|       | ps at SS with no cause given         |          | rerouted nets change delay; the  | sign-off runs, in ``make         |
|       | (``ahb_hrdata[2]`` 28.4 ps,          |          | record lists every loss over 1   | signoff``; release record.       |
|       | ``reset_q`` to ``unreceived[2]``     |          | ps by its touched net. The       |                                  |
|       | 16.8 ps, ``act_tvalid`` to           |          | router lays a net again as a     |                                  |
|       | ``tail_slot[0]`` 5.5 ps).            |          | whole, so stub-only routes were  |                                  |
|       |                                      |          | not made.                        |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-39 | Both resets at their minimum         | Medium   | The reset table gives the        | Release 1.4's testbench at one   |
|       | lengths: ``hresetn`` ends before     |          | outcome by the time ``hresetn``  | phase only. Release 1.5 mends    |
|       | ``busy_h`` falls, and ``framing_h``  |          | ends (Section 9.6).              | the case (DR-46 to DR-51), and   |
|       | takes the aborted flag again,        |          |                                  | its ``reset_framing`` run sweeps |
|       | against "cleared to 0".              |          |                                  | 26 offsets.                      |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-40 | A layer stalled by an early          | Medium   | Section 9.6 tells software to    | Testbench ``core_reset`` run     |
|       | ``act_tlast`` and then aborted by    |          | read STATUS before it resets a   | (reset with an error taken: flag |
|       | the core reset may read either       |          | stalled layer, and gives when    | or 0).                           |
|       | value.                               |          | FRAMING is exact while BUSY      |                                  |
|       |                                      |          | reads 1.                         |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-41 | The power bound took neighbours and  | Medium   | Rates are upper bounds (data     | Sign-off ``power_mw`` goal; own  |
|       | data nets at one switch in two       |          | once a cycle, neighbours once a  | ``make fr-power-bound``.         |
|       | cycles, a 20 ps clock slew, no clock |          | core cycle), energies at the     |                                  |
|       | buffer energy and no leakage change; |          | measured slew, the buffer and    |                                  |
|       | there was no ``power_mw`` goal.      |          | 0.05 uW of leakage counted:      |                                  |
|       |                                      |          | 57.15 uW (Section 20.7); goal    |                                  |
|       |                                      |          | added.                           |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-42 | M1 takes the landings of new V1 vias | Medium   | Section 20.5 lists M1, M7 and V6 | Sign-off ``frozen``; the         |
|       | and M7 and V6 lose five vias of      |          | as changed masks, with the       | development run's listing with   |
|       | rerouted nets, while the frozen      |          | shapes; the frozen table keeps   | M1, M7 and V6 frozen is in the   |
|       | table held only M8, V7, M9 and V8.   |          | the layers that do not change    | record.                          |
|       |                                      |          | and ``base_layers``.             |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-43 | IR drop, hold at SS and the          | Low      | Section 20.8 names the check of  | Sign-off ``ir`` and ``slack``;   |
|       | insertion and skew over the tiles'   |          | each target.                     | own clock tree and flat timing   |
|       | flops had no named check.            |          |                                  | checks.                          |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-44 | Figures that did not follow: the     | Low      | The table is written from the    | Section 20.2 and 20.6 against    |
|       | remaining budget of the              |          | stage's plan file at 0.1 um; the | ``plan.tsv`` and                 |
|       | ``act_tlast`` path, ``fr_error_n``'s |          | text is corrected.               | ``touched_nets.txt``.            |
|       | longest connection, rounded lengths, |          |                                  |                                  |
|       | the count of touched released nets.  |          |                                  |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-45 | No row for a core reset while a      | Low      | Row added: FRAMING unchanged.    | Section 9.6; testbench           |
|       | START is pending that the core has   |          |                                  | ``core_reset`` run (start near   |
|       | not taken.                           |          |                                  | the reset).                      |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+

7. Release 1.5 plan review
==========================

The plan of the reset mends (Nihal-TCE Specification, Sections 9.2, 9.6
and 21, and the Interface Specification, Section 8) was reviewed against
the requirements and the specification by working reset phases and
crossing delays through the patched RTL, the gate plan and the 1.0
synthesis netlist, whose net names the routed 1.4 top keeps. No tool was
run in that review. It confirmed the gate plan register by register and
the mend of both faults in their failing cases. Its findings and their
cover are listed below.

+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| ID    | Failing case                         | Severity | Fix                              | Covered by                       |
+=======+======================================+==========+==================================+==================================+
| DR-46 | The flag's clear leads ``busy_c``'s  | Low      | The crossings from the flag and  | Sign-off ``slack`` with the      |
|       | by one ``clk`` edge, but the bound   |          | from ``reset_q`` are held to 500 | release's constraint file (314   |
|       | of 1,000 ps without clock latency    |          | ps (Section 9.6), which leaves   | and 371 ps to spare at SS).      |
|       | leaves no margin over 90 ps of skew: |          | 400 ps over the skew limit.      |                                  |
|       | an ``hclk`` edge can see ``busy_c``  |          |                                  |                                  |
|       | at 0 with the flag still 1.          |          |                                  |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-47 | The same race on the core reset's    | Low      | The same bound on the crossing   | As DR-46. Release 1.5 only; the  |
|       | crossing can let BUSY read 0 for one |          | from ``reset_q``.                | earlier releases keep the        |
|       | ``hclk`` cycle while the core is in  |          |                                  | 1,000 ps bound.                  |
|       | reset, after ``hresetn`` cleared     |          |                                  |                                  |
|       | ``req_h`` during a layer, so a START |          |                                  |                                  |
|       | there is discarded without REFUSED.  |          |                                  |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-48 | A START that the core takes at the   | Medium   | Row added to Section 9.6: the    | Section 9.6; Interface Section   |
|       | 1st to 3rd ``clk`` edge after        |          | flag before or 0.                | 8.3.                             |
|       | ``rst_n`` falls gives a ``busy_c``   |          |                                  |                                  |
|       | pulse of about 1 ns, and FRAMING     |          |                                  |                                  |
|       | stays or reads 0 by the ``hclk``     |          |                                  |                                  |
|       | phase, which no row allowed.         |          |                                  |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-49 | Interface Section 8.1 called an      | Low      | Row reworded: the ``wgt_`` beat  | Interface Section 8.1.           |
|       | ``act_`` beat taken at the 3rd edge  |          | is written, the ``act_`` beat    |                                  |
|       | kept; it belongs to the layer that   |          | belongs to the aborted layer.    |                                  |
|       | the reset aborts.                    |          |                                  |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-50 | Interface Section 8.2 gave FRAMING   | Low      | Interface Section 8.3 gives the  | Interface Sections 8.2 and 8.3.  |
|       | under ``rst_n`` as kept, while a     |          | cases, as it does for NONZERO    |                                  |
|       | layer whose ``res_tlast`` beat is    |          | and CYCLES.                      |                                  |
|       | taken just before the fall can read  |          |                                  |                                  |
|       | 0.                                   |          |                                  |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
| DR-51 | Section 9.2 did not name             | Low      | Bullet added.                    | Section 9.2.                     |
|       | ``reset_next``.                      |          |                                  |                                  |
+-------+--------------------------------------+----------+----------------------------------+----------------------------------+
