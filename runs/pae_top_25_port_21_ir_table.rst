.. made by scripts/ir_table.py (make ir-table) from build/signoff/pae_top and build/signoff/pae_port

.. list-table::
   :header-rows: 1

   * - where
     - rail
     - partition (mV)
     - partition (%)
     - top beneath (mV)
     - top beneath (%)
     - drop at peak (mV)
     - drop at peak (%)
     - at 1.25 times (%)
     - limit (%)
     - verdict
   * - u_port0
     - VDD
     - 2.40
     - 0.343
     - 10.76
     - 1.537
     - 13.16
     - 1.880
     - 2.350
     - 3
     - met
   * - u_port1
     - VDD
     - 2.40
     - 0.343
     - 11.07
     - 1.581
     - 13.46
     - 1.924
     - 2.404
     - 3
     - met
   * - u_port2
     - VDD
     - 2.40
     - 0.343
     - 8.06
     - 1.151
     - 10.46
     - 1.494
     - 1.867
     - 3
     - met
   * - u_port3
     - VDD
     - 2.40
     - 0.343
     - 10.77
     - 1.538
     - 13.17
     - 1.881
     - 2.351
     - 3
     - met
   * - u_port4
     - VDD
     - 2.40
     - 0.343
     - 10.80
     - 1.542
     - 13.20
     - 1.885
     - 2.356
     - 3
     - met
   * - u_port5
     - VDD
     - 2.40
     - 0.343
     - 11.17
     - 1.596
     - 13.57
     - 1.938
     - 2.423
     - 3
     - met
   * - u_port6
     - VDD
     - 2.40
     - 0.343
     - 8.08
     - 1.155
     - 10.48
     - 1.497
     - 1.872
     - 3
     - met
   * - u_port7
     - VDD
     - 2.40
     - 0.343
     - 10.87
     - 1.552
     - 13.26
     - 1.895
     - 2.369
     - 3
     - met
   * - pae_port worst, at clkbuf_sram_3 (19.332, 128.25)
     - VDD
     - 
     - 
     - 
     - 
     - 2.40
     - 0.343
     - 0.428
     - 0.4 at peak
     - met
   * - pae_top worst, at u_port5 (295.104, 94.953)
     - VDD
     - 
     - 
     - 
     - 
     - 11.17
     - 1.596
     - 1.994
     - 2 at peak
     - met
   * - top's own logic cells, worst at clock_trunk_port1 (295.704, 191.43)
     - VDD
     - 
     - 
     - 
     - 
     - 6.80
     - 0.971
     - 1.214
     - 3
     - met
   * - trunk buffers, worst at clock_trunk_port1 (295.704, 191.43)
     - VDD
     - 
     - 
     - 
     - 
     - 6.80
     - 0.971
     - 1.214
     - 3
     - met
   * - tap buffers, worst at clock_tap_spine3 (331.83, 189.27)
     - VDD
     - 
     - 
     - 
     - 
     - 3.37
     - 0.482
     - 0.603
     - 3
     - met
   * - tap trees, worst at clkbuf_4_0__f_clock_tap_spine3 (306.774, 189.27)
     - VDD
     - 
     - 
     - 
     - 
     - 5.23
     - 0.747
     - 0.934
     - 3
     - met
   * - u_port0
     - VSS
     - 2.33
     - 0.332
     - 8.75
     - 1.250
     - 11.08
     - 1.583
     - 1.979
     - 3
     - met
   * - u_port1
     - VSS
     - 2.33
     - 0.332
     - 9.76
     - 1.395
     - 12.09
     - 1.727
     - 2.159
     - 3
     - met
   * - u_port2
     - VSS
     - 2.33
     - 0.332
     - 4.68
     - 0.669
     - 7.01
     - 1.001
     - 1.251
     - 3
     - met
   * - u_port3
     - VSS
     - 2.33
     - 0.332
     - 7.68
     - 1.098
     - 10.01
     - 1.430
     - 1.788
     - 3
     - met
   * - u_port4
     - VSS
     - 2.33
     - 0.332
     - 9.03
     - 1.290
     - 11.36
     - 1.622
     - 2.028
     - 3
     - met
   * - u_port5
     - VSS
     - 2.33
     - 0.332
     - 10.10
     - 1.443
     - 12.42
     - 1.775
     - 2.219
     - 3
     - met
   * - u_port6
     - VSS
     - 2.33
     - 0.332
     - 4.94
     - 0.706
     - 7.27
     - 1.039
     - 1.298
     - 3
     - met
   * - u_port7
     - VSS
     - 2.33
     - 0.332
     - 8.04
     - 1.148
     - 10.36
     - 1.481
     - 1.851
     - 3
     - met
   * - pae_port worst, at clkbuf_sram_3 (19.332, 127.98)
     - VSS
     - 
     - 
     - 
     - 
     - 2.33
     - 0.332
     - 0.416
     - 0.4 at peak
     - met
   * - pae_top worst, at u_port5 (295.104, 95.337)
     - VSS
     - 
     - 
     - 
     - 
     - 10.10
     - 1.443
     - 1.803
     - 2 at peak
     - met
   * - top's own logic cells, worst at clock_trunk_port1 (295.704, 191.7)
     - VSS
     - 
     - 
     - 
     - 
     - 6.76
     - 0.966
     - 1.207
     - 3
     - met
   * - trunk buffers, worst at clock_trunk_port1 (295.704, 191.7)
     - VSS
     - 
     - 
     - 
     - 
     - 6.76
     - 0.966
     - 1.207
     - 3
     - met
   * - tap buffers, worst at clock_tap_spine3 (331.83, 189.54)
     - VSS
     - 
     - 
     - 
     - 
     - 3.83
     - 0.548
     - 0.684
     - 3
     - met
   * - tap trees, worst at clkbuf_4_0__f_clock_tap_spine3 (306.774, 189)
     - VSS
     - 
     - 
     - 
     - 
     - 5.76
     - 0.823
     - 1.028
     - 3
     - met
