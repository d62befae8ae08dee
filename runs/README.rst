Runs
====

Each row is one run of the flow, at the slow corner with ideal clocks until
the clock tree exists. Detailed routing has not closed yet, so no DRC count
is final. Records of the runs that decided something are beside this
file.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - placed cells / cell area
     - record
   * - first placement of the full RTL
     - detailed placement
     - -222.4
     - -67,995
     - -10.3
     - not routed
     - not routed
     - 118,882
     - place-setup-repair
   * - setup repair after detailed placement
     - detailed placement
     - +16.3
     - 0
     - -9.1
     - not routed
     - not routed
     - 117,307
     - place-setup-repair
   * - SLVT pulled back to 22%
     - detailed placement
     - +25.7
     - 0
     - -9.1
     - not routed
     - not routed
     - 99,504
     - place-slvt-share
   * - ``make ci`` on 2215b20
     - detailed placement, equivalence, early sign-off
     - +20.1
     - 0
     - -15.5
     - not routed
     - not routed
     - 99,109 / 14,167 um2 (macros 22,906 um2)
     - this table
   * - clock tree, SRAMs on the register tree
     - clock tree and repair
     - +14.5
     - 0
     - +10.0 (fast)
     - not routed
     - not routed
     - 101,576
     - cts-sram-clocks
   * - global route with no track reserve
     - global route
     - -19.6
     - -19.6
     - +10.0
     - 0
     - not routed
     - 101,576 and 5,371 hold buffers in all
     - route-global-congestion
   * - detailed route with a 20-minute limit
     - detailed route, not closed
     - +5.2 (sign-off extraction of the trial)
     - not extracted
     - +6.1 (fast)
     - 0
     - 4,607 and 1 open
     - same
     - route-detailed-corner, final-trial-open-route
