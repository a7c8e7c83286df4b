r01: first synthesis and the choice of CORR_LANES
=================================================

The first synthesis of the whole RTL, with ``CORR_LANES = 16``, at the SS corner with RVT, LVT and SLVT cells
mixed and registers kept by name and polarity. It ran from the RTL of commit ``b8b9e40`` in a scratch build, with
the flow's synthesis script.

========================= ==============
figure                    value
========================= ==============
standard cells            150,127
flops                     39,187
macros                    17
standard-cell area        22,468 um2
RVT / LVT / SLVT share    88.3 / 5.7 / 6.0%
========================= ==============

The count is three times the specification's estimate of about 50,000 cells, and the flops are 39,000 against
the plan's 25,000. The unit synthesis runs made while the RTL was written give the split: a correlator lane
has 3,894 cells (983 flops), the array with 16 lanes about 70,800, the loop processor about 43,700 (loop state
alone 16,700, for 5,920 flops of per-beam state), and the front end about 10,600. ASAP7 flops have no enable, so
each held register needs a multiplexer and usually an inverter, about two cells for each flop. That alone is
about 2,000 cells a lane.

``CORR_LANES`` stays at 16. The count would call for the smallest lane count, 12, which still leaves about
134,000 cells. But the specification's own throughput goal needs 16. Each lane gives 16 TRS MACs and 3 PSS
hypotheses per sample period, and channel B one more, so ``L`` lanes give ``19 L + 1`` checked MACs against the
goal's ``16 L + 48``. That holds only for ``L >= 16``. The limits' planned size was then 100,000 cells, from
the first estimate. It is now 290,000, twice the count that this run and r06 give, and the specification says
where it comes from.

Open after this run: the flops' enable multiplexers. Clock gates on the per-beam loop state and the accumulator
entries would remove most of them. One lane synthesized with inferred gates came to 2,546 cells, but its gate
enables from the lane's ports missed by about 300 ps, so that change waits for a run of its own.
