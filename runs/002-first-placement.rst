First placement
===============

The first run of the flow through placement repair used the estimated outline
(core 385.3 x 62.1 um), with placement regions that hold the configuration
engine north of the west cluster, the syndrome unit north of the east cluster,
and the locator and search controller in the east end.

Results at SS, ``func`` mode, ideal clocks:

* ``core_clk``: -17.8 ps.
* ``lane_clk``: +564.5 ps on functional paths, +440 ps on scan and lockup paths.
* hold: -8.95 ps, left to the clock tree stage.
* utilization 45.0%. Densities: west end 1.3%, west cluster 21.2%, hub 27.5%,
  east cluster 24.6%, east end 47.7%.

Every failing path ran from ``u_search.host_table_read_data`` to the response
queue ``u_config.u_response.g_queue[*].entry_word``. That is about 250 um from
the east end to the band north of the west cluster, an INVx2 into 45.8 fF with
a 359 ps slew, then an AO332 of fanout 10 and an AO32.

Before the regions were added this path had +31.8 ps, and with regions but
without wire repeaters it had -87 ps. The plan's placement is right, so the
fix belongs in the RTL: the configuration engine had no landing register for
the table data before its queue select.
