Closure
=======

The first full pass left every sign-off check passing in both modes except two: the static drop (24.2% on VDD and 23.8% on VSS against 2%) and the mutants (24 of 30 over all modules). This record follows each class to its cause and fix, with the runs that decided it.

Static drop
-----------

Sixth whole run, on the layout of the flow at 95745b7, each rail fed over its M9 straps:

.. code-block:: text

   drop/VDD  24.236 % (at most 2), 170 mV at g_port[1].u_descriptor.u_skid_high.u_macro (199.708, 48.624)
   drop/VSS  23.821 % (at most 2), 167 mV at g_port[1].u_descriptor.u_skid_high.u_macro (199.708, 48.624)

Diagnosis: the stacks from M5 to the M8 mesh had one V5 and one V6 cut each, about 20 ohm, and the macros had none at all (runs/power_grid.rst). The sign-off power on the workload was 128.9 mW, of which 103.4 mW are the macros, because sign-off adds the specification's macro figure to the clock-pin energy of the kit's macro views.

Fix: the grid of the specification's power grid section (commit 1d6c513), with M7 straps under M8 and M9 meshes of 2 um straps, M5 every 2.7 um, the macros' M5 grids joined to the M6 and M7 straps, and M6 of their own over the 64 × 64 register files. The supply now comes from the bump array of that section, and sign-off is fed at the same pads (signoff/bawku_tg.bumps.toml). The pending row for the drop was removed.

Trial run: the flow of commit a5d9275 built the layout in a trial folder, and ``signoff run signoff/bawku_tg.toml --only power,ir,grid,drc,routing -D build=next`` judged it:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 72 s
   PASS  routing      5 of 5 items passed, 499 s
   PASS  power        4 of 4 items passed, 506 s
   PASS  drc          3 of 3 items passed, 522 s
   FAIL  ir           2 of 3 items passed, 600 s
           fail pending/*: nothing fails under the pending row bawku_tg:ir: remove the row
   drop/VDD  0.91543 % (at most 2), 6.41 mV at g_bank[1].u_bank.u_timer.u_ram.u_macro (38.452, 13.92)
   drop/VSS  0.92129 % (at most 2), 6.45 mV at g_port[1].u_descriptor.u_skid_high.u_macro (199.708, 48.624)

============================== ============== ============== ============== ==================
Layout                         VDD            VSS            Power          Fed at
============================== ============== ============== ============== ==================
Sixth run (flow 95745b7)       24.24%         23.82%         128.9 mW       every M9 strap
Trial (flow a5d9275)           0.92%          0.92%          128.4 mW       the bump pads
============================== ============== ============== ============== ==================

The deck ran on 55 of the die's 273 windows, as before, and found no judged marker on the new via arrays of V6 to V8. The router left no violation.
