Port budgets read before the wires
==================================

The first full route missed setup at the PHY input registers by 5.9 ps after extraction, with hold at the
fast corner met by up to 55 ps on the same ends:

.. code-block:: text

   hold fast port_flit: n 512 mean 39.6 min 4.8 max 54.9
   setup slow port_flit: n 512 mean 27.5 min -5.9 max 126.5

   v input5603/Y (BUFx4_ASAP7_75t_R)   43.4
   v hold12950/Y (BUFx4_ASAP7_75t_R)   42.1
   v hold12951/Y (BUFx4_ASAP7_75t_R)   41.1
   ...                                  (six hold buffers in all)

Port delays count from the register nearest the mean clock arrival, which the constraints pick when they
are read. The global-route and detailed-route stages read them straight after loading the database, with
no wires estimated, so the register picked there sat some 20 ps from the mean once wires were counted.
The hold repair at those stages padded the PHY and controller input paths against that register, and at the slow corner each hold buffer costs two to three times the delay it adds at the fast
one.

Sign-off reads the constraints after the parasitics. The global-route stage now reads them again once the
routes are estimated, and the detailed-route stage once the extraction is read, so every stage picks the
register that sign-off picks.

.. list-table:: After detailed routing and extraction
   :header-rows: 1

   * - Constraints read
     - Setup WNS
     - Setup TNS
     - Hold WNS (fast)
     - Area
   * - Before the wires
     - -5.9 ps
     - -34.6 ps
     - +4.8 ps
     - not recorded
   * - After the wires
     - +37.0 ps
     - 0
     - +6.7 ps
     - 22,612 um2

Both runs were made from the same stage scripts apart from this change, but the synthesized netlist had
changed between them with the RTL, so part of the difference belongs to the netlist.
