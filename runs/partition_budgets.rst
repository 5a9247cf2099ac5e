..  written by scripts/partition_budgets.py from flat timing at SS

.. list-table::
   :header-rows: 1

   * - group
     - direction
     - max delay (ps)
     - partition max
     - min delay (ps)
     - partition min
     - tightest copy
   * - cfg
     - input
     - 603.2
     - 706
     - 31.2
     - 5
     - u_port7, u_port1
   * - cfg
     - output
     - 641.5
     - 735
     - 71.5
     - 0
     - u_port3, u_port5
   * - disp
     - input
     - 457.9
     - 706
     - 36.2
     - 30
     - u_port3, u_port2
   * - disp
     - output
     - 692.6
     - 710
     - 25.9
     - 0
     - u_port4, u_port4
   * - host_req
     - input
     - 578.0
     - 580
     - -22.6
     - -30
     - u_port5, u_port2
   * - host_req
     - output
     - 440.8
     - 470
     - 82.0
     - 0
     - u_port2, u_port0
   * - host_rsp
     - input
     - 571.6
     - 545
     - 35.1
     - 0
     - u_port5, u_port3
   * - host_rsp
     - output
     - 521.4
     - 535
     - 83.3
     - 0
     - u_port2, u_port0
   * - init_done
     - output
     - 387.4
     - 600
     - 55.5
     - 0
     - u_port7, u_port1
   * - rsp
     - input
     - 1102.9
     - 1050
     - 117.0
     - 110
     - u_port0, u_port7
   * - rsp_head_slot
     - output
     - 951.6
     - 990
     - 136.3
     - 0
     - u_port0, u_port3
   * - rst_n
     - input
     - 693.6
     - 840
     - 138.9
     - 30
     - u_port7, u_port0
   * - scan
     - input
     - 4440.7
     - 5000
     - 52.0
     - 10
     - u_port3, u_port4
   * - scan
     - output
     - 4402.7
     - 5000
     - 164.5
     - 0
     - u_port3, u_port4
