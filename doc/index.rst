Ourinhos-RLD
============

Ourinhos-RLD is the run-length fail-bitmap differencer slice of a
memory-tester ASIC, in IHP SG13G2 at 117.6 MHz. For each test insertion it
compares the fail bitmap of the device under test with the one stored from the
previous insertion, and reports the difference as runs classified new,
recurring, healed or dense. Runs enter on a 64-bit stream from the pin-electronics compare block and
results leave on a 64-bit stream to the DMA block.

The slice is one hard block of 2,360 by 2,881 um. Its top level holds the
dispatcher, a 4x8 crossbar, eight 512x64 segment banks and the result merger.
Four copies of one engine partition do the classification, each with its own
run buffer and row directory. The whole slice runs on one clock.

A derivative for devices that need 2,048 rows in a window, ``rld_slice_2k``
with its engine ``rld_engine_2k``, is built from the same RTL with 1024x64
banks and 512x16 directories, at 117.6 MHz only. It has signed off since release 1.4.
The plan, the interface, the port budgets and the design review give its
differences in sections of their own.

Documents
---------

=========================================== ===================================================
Document                                    Content
=========================================== ===================================================
*Ourinhos-RLD plan*                         The design, with its data flow, insertion
                                            sequence, bank read pipeline, floorplan, clocking,
                                            scan and power, and the derivation of its sizes
                                            and margins
*Interface of the slice and the engine*     Ports and behaviour of the slice and of the
                                            engine partition, from which the RTL, the
                                            reference model and the testbench are checked
*Ourinhos-RLD integration notes*            Port budgets, clock, reset, scan hook-up, supply
                                            pins and hand-off views for chip integration
*Ourinhos-RLD design review*                Faults found in the plan, their fixes and the
                                            tests and runs that cover them
*Port budgets*                              The budgets of the engine partition's ports
                                            against the top, with the flat slack of each
*Floorplan note on the bank read*           The worst path of each bank-read stage, from
                                            flat timing, with its bank and engine
=========================================== ===================================================

The README at the top of the repository gives the targets against the measured
results, and points to the notes on the tools.
