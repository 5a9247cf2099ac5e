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
     - 654.1
     - 706
     - 20.2
     - 5
     - u_port7, u_port0
   * - cfg
     - output
     - 678.2
     - 735
     - 74.2
     - 0
     - u_port7, u_port5
   * - disp
     - input
     - 424.6
     - 706
     - 20.7
     - 30
     - u_port3, u_port0
   * - disp
     - output
     - 631.3
     - 710
     - 24.3
     - 0
     - u_port4, u_port2
   * - host_req
     - input
     - 579.4
     - 580
     - -27.9
     - -30
     - u_port0, u_port3
   * - host_req
     - output
     - 442.6
     - 470
     - 80.4
     - 0
     - u_port2, u_port4
   * - host_rsp
     - input
     - 617.1
     - 545
     - 56.5
     - 0
     - u_port4, u_port3
   * - host_rsp
     - output
     - 528.3
     - 535
     - 80.8
     - 0
     - u_port3, u_port4
   * - init_done
     - output
     - 370.1
     - 600
     - 54.7
     - 0
     - u_port7, u_port1
   * - rsp
     - input
     - 1102.8
     - 1050
     - 78.3
     - 110
     - u_port0, u_port7
   * - rsp_head_slot
     - output
     - 912.1
     - 990
     - 145.6
     - 0
     - u_port0, u_port3
   * - rst_n
     - input
     - 792.8
     - 840
     - 146.3
     - 30
     - u_port7, u_port0
   * - scan
     - input
     - 4447.5
     - 5000
     - 32.0
     - 10
     - u_port3, u_port4
   * - scan
     - output
     - 4428.7
     - 5000
     - 173.2
     - 0
     - u_port7, u_port4
