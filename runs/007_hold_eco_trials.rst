Run 7: hold ECO trials on the routed database of run 6
======================================================

Two scratch scripts repaired hold on a copy of run 6's
``5_2_route.odb`` with its extracted parasitics, to find a way to close
the six misses at FF without a new detailed route. Neither script is a
make stage yet, so run 6 stays the layout of record.

The first trial repaired setup with a 10 ps margin and hold with a 5 ps
margin, added 36 cells and resized one, legalized only those, and
rerouted their nets. The router stalled at 62 violations and did not
converge. An earlier run of it on the run 4 layout stopped three times
on pins of untouched cells:

.. code-block:: text

   [ERROR DRT-1231] Pin u_fill/install_data\[307\]$_SDFF_PP0_/SI does not have access point

The second trial repaired hold only (3 ps margin, no pin swaps or
cloning), which inserted 12 buffers for 17 endpoints. Legalized as they
were, the router again stopped on DRT-1231, on the scan-enable pin of
``u_slots/address[347]``, also with two sites of padding on each side of
the new cells. With that pin's net unrouted as well, detailed routing
went from 70 violations to 0 in four iterations, in about 15 minutes on
8 threads.

.. list-table::
   :header-rows: 1

   * - corner
     - run 6
     - after the second trial
   * - SS setup WNS (ps)
     - +6.5
     - +6.5
   * - FF hold WNS / TNS (ps)
     - −7.9 / −20.5
     - −3.7 / −6.4
   * - SS hold WNS (ps)
     - +16.3
     - +16.5
   * - router violations
     - 0
     - 0

The figures are OpenROAD's own, with a fresh extraction, not signoff's.
The scan-in misses are gone, and the worst left is the macro write-data
path from ``u_fill/install_data[458]`` into ``u_data_w0_s3`` (50 ps of
macro hold time), which the repair estimated as met on its unrouted new
wires. The next trial needs a larger margin on the macro pins, and the
script then becomes the ECO stage between detailed routing and the final
stage, with the DRT-1231 nets rerouted as above. Sign-off was not run on
either result.
