Power grid redesign
===================

The sixth whole run left the static drop at 24.2% on VDD and 23.8% on VSS, against 2%, with sign-off feeding each rail over all of its M9 straps:

.. code-block:: text

   drop/VDD  24.236 % (at most 2), 170 mV at g_port[1].u_descriptor.u_skid_high.u_macro (199.708, 48.624)
   drop/VSS  23.821 % (at most 2), 167 mV at g_port[1].u_descriptor.u_skid_high.u_macro (199.708, 48.624)

The average drop was already 27.8 mV, twice the limit, so the fault was not only at the macros. The old grid joined the M5 straps to the M8 mesh through stacks whose M6 and M7 pads were held to minimum width, one V5 cut and one V6 cut each, about 20 ohm a stack, and 180 stacks a rail carried 184 mA. The macros had no stack at all. Their M5 grid reached only the M6 straps, which ended at the halos, so the current of the skid macros crossed up to 25 um of M6 to the nearest core strap.

Each candidate grid was judged by the router's own static drop analysis (OpenROAD's analyze_power_grid), run by hand on the sixth run's placement with the instance powers that sign-off's power check wrote for that run, and fed either over every M9 strap or at the bump pads of the specification's power grid section, with a point every micron along each strap under a pad. These runs are not part of the build. Fed over the straps, the old grid gives 24.24% on VDD, as sign-off did. Global routing was judged with make grt on each adopted candidate.

============================================= ============ ============ ============ ============= ==============
Grid                                          Fed at       VDD          VSS          GR overflow   GR setup
============================================= ============ ============ ============ ============= ==============
Sixth run: M5 to M8 stacks of single cuts     M9 straps    24.24%       23.82%       185 edges     +8.3 ps
Sixth run                                     bumps        25.04%       24.37%
M7 straps every 12.96 um, macro grids on      M9 straps    1.59%
M5, M6 and M7, 1 um halo
M7 every 6.48 um over the macros too,         M9 straps    1.19%
no halo
and M5 every 2.7 um                           M9 straps    0.58%        0.52%
                                              bumps        0.93%        1.01%
and a halo on the pin edge only, as built     bumps        0.93%        1.04%        1,267 edges   −71.9 ps
no M6 in the macro grids                      bumps        1.04%        1.41%        287 edges     +8.3 ps
M6 over the 64 × 64 register files only       bumps        0.94%        1.04%        305 edges     +11.4 ps
(adopted)                                     M9 straps    0.58%        0.52%
============================================= ============ ============ ============ ============= ==============

The first full grid put M6 straps every 1.536 um over every macro. The wires that leave the pin channels over the macros on M5 to M7 then found M6 nearly closed over the state, CCT and skid macros, global routing put 1,267 gcell edges over the adjusted capacity in that column, and the state memory's read-modify-write loop missed setup by 71.9 ps at global route. Without M6 in the macro grids, routing was as before, and the drop rose to 1.41% at the skid macros. M6 over the 64 × 64 register files alone, which draw 12.1 mA on the smallest footprint, restored the drop and kept the routing.

The bump model matters. With one source point per strap at each pad's centre, the adopted grid reads 2.35% on VDD, and with a point every 2.5 um, 1.07%. A pad lands along its full 10 um, so the sources give a point every micron.

Sign-off's figure on the routed layout of this grid is recorded in runs/closure.rst.
