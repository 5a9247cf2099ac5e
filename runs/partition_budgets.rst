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
     - 652.0
     - 706
     - 7.1
     - 30
     - u_port7, u_port4
   * - cfg
     - output
     - 650.1
     - 600
     - 80.4
     - 0
     - u_port7, u_port5
   * - disp
     - input
     - 370.8
     - 706
     - 43.7
     - 30
     - u_port3, u_port4
   * - disp
     - output
     - 728.3
     - 600
     - 44.7
     - 0
     - u_port1, u_port1
   * - host_req
     - input
     - 572.9
     - 470
     - -27.3
     - 0
     - u_port1, u_port2
   * - host_req
     - output
     - 440.1
     - 470
     - 82.9
     - 0
     - u_port3, u_port0
   * - host_rsp
     - input
     - 541.4
     - 470
     - 1.3
     - 0
     - u_port4, u_port3
   * - host_rsp
     - output
     - 533.2
     - 470
     - 85.9
     - 0
     - u_port3, u_port4
   * - init_done
     - output
     - 358.1
     - 600
     - 45.3
     - 0
     - u_port7, u_port1
   * - rsp
     - input
     - 1069.0
     - 706
     - 80.3
     - 30
     - u_port0, u_port7
   * - rsp_head_slot
     - output
     - 996.3
     - 600
     - 104.8
     - 0
     - u_port4, u_port3
   * - rst_n
     - input
     - 722.2
     - 706
     - 262.6
     - 30
     - u_port7, u_port0
   * - scan
     - input
     - 4565.1
     - 5000
     - 13.4
     - 30
     - u_port7, u_port0
   * - scan
     - output
     - 4418.7
     - 5000
     - 216.4
     - 0
     - u_port7, u_port0
