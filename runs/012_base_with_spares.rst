012: the base with spare cells, run c2
======================================

A metal-only change needs cells to rewire, and release 1.0 had none. The base
of release 1.1 is the RTL of release 1.0 laid out by the same scripts with
16 spare groups added after the first global placement (Oise-MXU
specification, section Spare cells): 276 spare cells and 64 ties, whose flops
join the scan chains. Run c2 is ``make signoff RUN=c2 SIGNOFF_ARGS=--record``
in a clean clone of ``b20a9e2``, and its base signed off and wrote the base's
row of the sign-off record::

    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oise_mxu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first placement with spares scattered them: global placement spread the
cells of each group, which carry no timing, over up to 100 um (the AXI slave's
group stood from x = 114 to 223 um). The spares are now put back at their
points before legalization, and each group ends up within about 1.5 x 1 um.
The floorplan check first failed on the group of the activation path at the
south-west end of the region (28, 15 um), whose place is a cell of that unit
but lay outside a box of the unit's middle 90%. The check now asks that each
spare stand among at least ten cells of its region within 10 um, and it fails
on a copy with one spare gate moved 150 um west.

Before and after
----------------

Release 1.0 is run r3 (record 010). Slacks are the sign-off command's worst
per corner over both modes, unless marked.

===========================================  =====================  =====================
figure                                       release 1.0 (r3)       base with spares (c2)
===========================================  =====================  =====================
setup slack, SS, func                        +36.2 ps               +31.1 ps
setup slack, TT and FF, func                 +201.7 / +255.3 ps     +217.5 / +270.3 ps
hold slack, SS                               +24.4 ps               +22.2 ps
hold slack, TT                               +15.2 ps               +13.0 ps
hold slack, FF, func / shift                 +4.5 / +3.0 ps         +6.8 / +5.0 ps
placed cells                                 46,446                 47,517
cell area                                    6,953 um2              7,054 um2
delay cells (our report), port buffers       2,661, 1,620           2,933, 1,619
of them scan / SRAM / crossings              80 / 184 / 19          98 / 28 / 22
band / other ports / register to register    1,711 / 657 / 10       1,855 / 659 / 271
flops                                        7,206                  7,242
SLVT share (our cell check)                  15.0%                  13.2%
power on the workload run, TT                71.2 mW                71.3 mW
static IR drop                               0.71% (4.9 mV)         0.87% (6.1 mV)
clk insertion at SS (our clock check)        275.1 to 298.1 ps      281.8 to 308.2 ps
axi_clk insertion at SS                      290.2 to 293.9 ps      291.4 to 294.5 ps
clock skew, port registers to their mean     23.0 ps, 12.2 ps       26.2 ps, 10.6 ps
router violations, DRC                       0, pass                0, pass
===========================================  =====================  =====================

The spares themselves are 0.6% of the cells and 0.5% of the cell area, so
most of the rise in cells (1,071) is repair that the new placement asked for.
The delay cells between registers rose from 10 to 271. Their worst hold slack
at FF is 11.8 ps, and they follow from a placement that differs everywhere,
since every cell moved when the spares came in. They were not split further.
The IR drop rose from 0.71% to 0.87% on nearly the same power, and stays under
the block's 1.0%; the drop map was not compared with r3's. The SRAM figures
rest on the typical-only abstract and are estimates.

The delay cells on SRAM input pins fell from 184 to 28. That was not examined
further either.
