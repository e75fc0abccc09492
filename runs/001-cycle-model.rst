Run 001: cycle model sweep
==========================

Command: ``python3 model/cycle_model.py`` at commit ``c8a7fd6``, three seeds
of 16,384 probes in packets of 4,096, four worker processes, 40 s.

The sweep ran the full cross product of sub-queue depth 2 to 4,
continuation depth 3 and 4, hit queue depth 2 and 4 and egress depth 2 and 4,
for ``LANES`` of 2, 3 and 4, under both ingress rules (432 runs).

Result
------

.. code-block:: text

   LANES depths         flops       all-hit   probes    exact rule      all-miss    build rate latency mean/p99/max    met
       2 D3 C3 H4 E2     7112  0.717/0.711     1.43   0.804/0.796  0.832/0.826  0.963/0.960     9.01/ 14/ 22  48.5%  meets
       3 D6 C4 H4 E4    13904  0.655/0.654     1.96             -  0.664/0.663  0.995/0.994     9.13/ 18/ 29  52.3%  meets beyond the swept depths
       4 D16 C8 H8 E8   41696  0.624/0.616     2.50             -  0.777/0.758  0.995/0.993    34.06/102/122   4.2%  short of target

   ring case L=4 D=4 C=2 H=4 E=4                pass 64 probes in 234 cycles
   ring case L=4 D=4 C=2 H=4 E=4 new_places=1   hang probe: no retirement for 1000 cycles at cycle 1001 (24 probes outstanding)

Diagnosis
---------

Four lanes load the tag banks to 94%, and no depth in reach gives the
margin. The hit queue depth is the main limit at two places, because a hit
holds its place for four cycles. The egress depth hardly matters.

Decision
--------

``LANES = 2`` with depths 3, 3, 4 and 2. The ingress rule of two free places
costs 0.09 a lane against an exact count of one. It is kept, because it lets
``s_axis_tready`` come straight from a register.

Not checked: the model does not time the RTL. The bench's workload run
gives the RTL's own figure.
