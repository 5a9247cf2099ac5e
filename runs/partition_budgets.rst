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
     - 657.0
     - 706
     - 11.4
     - 30
     - u_port7, u_port0
   * - cfg
     - output
     - 747.5
     - 600
     - 68.9
     - 0
     - u_port7, u_port5
   * - disp
     - input
     - 389.8
     - 706
     - 43.5
     - 30
     - u_port7, u_port4
   * - disp
     - output
     - 760.6
     - 600
     - 8.8
     - 0
     - u_port0, u_port1
   * - host_req
     - input
     - 575.2
     - 470
     - -20.1
     - 0
     - u_port4, u_port2
   * - host_req
     - output
     - 439.0
     - 470
     - 73.8
     - 0
     - u_port3, u_port4
   * - host_rsp
     - input
     - 534.3
     - 470
     - 9.6
     - 0
     - u_port5, u_port3
   * - host_rsp
     - output
     - 581.5
     - 470
     - 78.5
     - 0
     - u_port3, u_port4
   * - init_done
     - output
     - 370.6
     - 600
     - 21.1
     - 0
     - u_port7, u_port1
   * - rsp
     - input
     - 1162.0
     - 706
     - 126.4
     - 30
     - u_port4, u_port7
   * - rsp_head_slot
     - output
     - 1059.9
     - 600
     - 158.1
     - 0
     - u_port4, u_port3
   * - rst_n
     - input
     - 807.9
     - 706
     - 276.7
     - 30
     - u_port3, u_port0
   * - scan
     - input
     - 4490.7
     - 5000
     - 17.0
     - 30
     - u_port7, u_port0
   * - scan
     - output
     - 4426.3
     - 5000
     - 185.8
     - 0
     - u_port3, u_port0
