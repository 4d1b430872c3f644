r023: the grade with its input buffers kept
===========================================

Run r023 is the grade on commit 92a1ef2 in a fresh clone: run r022's synthesis, the
buffer at every data input set do-not-touch after ``buffer_ports`` (222 buffers), the L3
miss register back at nominal and the tag macro's reach in the schedule table.

The sign-off's slack and electrical groups passed, with +14.1 ps of setup (func, SS) and
+9.1 ps of hold (FF), and the input buffers added a cell to every AHB input path. The
schedule check failed one group on its own rule:

.. code-block:: text

   FAIL loop_fetch_epoch balance: SS setup 396.4/286.6 hold 58.4/59.9  FF setup 754.2/689.0
   hold 16.6/13.3 (in/out ps), no offset keeps FF hold non-negative on both sides

The balance point keeps the 15 ps margin that hold repair works to on both sides of a
group, and the routed repair worked to 8 ps, so the fetch epoch group's FF hold out came
out at 13.3 ps. The next run repairs routed hold to the same 15 ps as the tree and
global-route stages, in the grade only.
