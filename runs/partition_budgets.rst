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
     - 795.4
     - 706
     - 31.6
     - 5
     - u_port7, u_port0
   * - cfg
     - output
     - 673.0
     - 735
     - 86.9
     - 0
     - u_port3, u_port5
   * - disp
     - input
     - 362.8
     - 706
     - 42.5
     - 30
     - u_port7, u_port0
   * - disp
     - output
     - 701.9
     - 710
     - 24.3
     - 0
     - u_port7, u_port5
   * - host_req
     - input
     - 581.3
     - 580
     - -22.8
     - -30
     - u_port0, u_port3
   * - host_req
     - output
     - 440.7
     - 470
     - 82.5
     - 0
     - u_port3, u_port4
   * - host_rsp
     - input
     - 589.9
     - 545
     - 35.2
     - 0
     - u_port4, u_port7
   * - host_rsp
     - output
     - 517.1
     - 535
     - 82.1
     - 0
     - u_port7, u_port0
   * - init_done
     - output
     - 369.8
     - 600
     - 26.5
     - 0
     - u_port3, u_port1
   * - rsp
     - input
     - 1103.8
     - 1050
     - 117.0
     - 110
     - u_port2, u_port7
   * - rsp_head_slot
     - output
     - 907.2
     - 990
     - 107.5
     - 0
     - u_port0, u_port3
   * - rst_n
     - input
     - 672.7
     - 840
     - 278.2
     - 30
     - u_port7, u_port1
   * - scan
     - input
     - 4453.7
     - 5000
     - 23.6
     - 10
     - u_port7, u_port0
   * - scan
     - output
     - 4499.1
     - 5000
     - 230.2
     - 0
     - u_port7, u_port0
