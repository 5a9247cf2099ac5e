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
     - 696.2
     - 706
     - 6.0
     - 30
     - u_port7, u_port0
   * - cfg
     - output
     - 730.8
     - 600
     - 81.4
     - 0
     - u_port7, u_port5
   * - disp
     - input
     - 395.9
     - 706
     - 43.1
     - 30
     - u_port7, u_port0
   * - disp
     - output
     - 627.7
     - 600
     - 5.5
     - 0
     - u_port4, u_port6
   * - host_req
     - input
     - 576.2
     - 470
     - -26.2
     - 0
     - u_port1, u_port2
   * - host_req
     - output
     - 452.6
     - 470
     - 82.2
     - 0
     - u_port3, u_port4
   * - host_rsp
     - input
     - 541.6
     - 470
     - 3.4
     - 0
     - u_port5, u_port3
   * - host_rsp
     - output
     - 528.6
     - 470
     - 81.9
     - 0
     - u_port2, u_port4
   * - init_done
     - output
     - 297.7
     - 600
     - 47.9
     - 0
     - u_port7, u_port5
   * - rsp
     - input
     - 1067.4
     - 706
     - 116.2
     - 30
     - u_port0, u_port7
   * - rsp_head_slot
     - output
     - 985.4
     - 600
     - 162.6
     - 0
     - u_port0, u_port7
   * - rst_n
     - input
     - 798.1
     - 706
     - 267.4
     - 30
     - u_port3, u_port0
   * - scan
     - input
     - 4503.5
     - 5000
     - 14.6
     - 30
     - u_port7, u_port0
   * - scan
     - output
     - 4430.9
     - 5000
     - 193.9
     - 0
     - u_port7, u_port0
