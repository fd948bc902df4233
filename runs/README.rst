=================
Aspidiske-TM Runs
=================

1 Run Table
===========

Each row below is one run of a level's flow, with the last stage it
reached and that stage's figures. WNS, TNS and hold are the worst setup
slack, total negative setup slack and worst hold slack in ps over the
slow and fast corners, as the flow times them at that stage. Overflow is
the global router's count of tracks over capacity, DRC the router's
markers after detailed routing, and area the standard-cell area in um2
without taps and fill. A record of each run that decided something is
named in the last column.

============ ========= ========== ======== ========= ============ ===== =========== ========================
Level        Stage     WNS (ps)   TNS (ps) Hold (ps) Overflow     DRC   Area (um2)  Record
============ ========= ========== ======== ========= ============ ===== =========== ========================
tool_port    clock     26.2       0.0      -76.2     n/a          n/a   n/a         ``portback_clock.rst``
tool_port    route     28.6       0.0      5.8       1 (adjusted) n/a   3,316.4     ``portback_route.rst``
tool_port    final     22.4       0.0      0.9       1 (adjusted) 0     3,329.6     ``portback_route.rst``
tool_port    final     22.4       0.0      1.8       1 (adjusted) 0     3,329.6     ``portback_signoff.rst``
tool_port    final     26.9       0.0      1.9       0            0     3,312.5     ``portback_signoff.rst``
tool_port    final     21.6       0.0      3.5       0            0     3,313.9     ``portback_signoff.rst``
aspidiske    global    -112.4     -30678   -8.3      n/a          n/a   5,240.6     ``top-placement.rst``
aspidiske    detail    15.6       0.0      -8.3      n/a          n/a   5,203.1     ``top-placement.rst``
aspidiske    clock     -14.1      -19.8    6.4       n/a          n/a   5,723.6     ``topback_route.rst``
aspidiske    groute    -42.3      -125.3   10.6      1 (adjusted) n/a   5,946.5     ``topback_route.rst``
aspidiske    final     -15.9      -17.9    9.3       1 (adjusted) 0     5,946.5     ``topback_signoff.rst``
aspidiske    final     9.7        0.0      8.3       n/a          0     5,915.7     ``top-rtl-freeze.rst``
tool_port    final     34.5       0.0      4.4       1 (adjusted) 0     3,337.8     ``resize-rebuild.rst``
aspidiske    final     8.5        0.0      11.1      n/a          0     6,068.9     ``resize-rebuild.rst``
aspidiske    final     16.3       0.0      11.5      6 (adjusted) 0     6,048.0     ``resize-rebuild.rst``
aspidiske    groute    8.9        0.0      9.3       3 (adjusted) n/a   6,022.1     ``top-ir-grid.rst``
aspidiske    final     25.9       0.0      9.8       n/a          0     6,022.1     ``top-ir-grid.rst``
eco1         timing    -110.4     n/a      14.5      n/a          0     n/a         ``eco1.rst``
eco1         final     22.6       0.0      9.8       n/a          0     6,036.9     ``eco1.rst``
tool_port    final     28.1       0.0      5.4       n/a          0     3,376.9     ``release-2.0-trials.rst``
tool_port    final     24.9       0.0      5.3       n/a          0     3,358.5     ``release-2.0-trials.rst``
tool_port    final     27.0       0.0      2.2       1 (adjusted) 0     3,318.3     ``release-2.0-trials.rst``
tool_port    final     31.5       0.0      4.0       n/a          0     3,308.2     ``release-2.0-trials.rst``
aspidiske    clock     -12.4      n/a      7.4       n/a          n/a   n/a         ``release-2.0-trials.rst``
aspidiske    final     10.9       0.0      9.7       n/a          0     6,073.2     ``release-2.0-trials.rst``
aspidiske    final     15.1       0.0      10.5      n/a          0     6,032.4     ``release-2.0-trials.rst``
aspidiske    final     32.9       0.0      9.2       4 (adjusted) 0     5,862.3     ``release-2.0-trials.rst``
aspidiske    groute    n/a        n/a      n/a       n/a          n/a   6,123.4     ``release-2.0-trials.rst``
aspidiske    final     25.9       0.0      8.8       n/a          0     6,008.0     ``release-2.0-trials.rst``
aspidiske    final     29.3       0.0      9.5       5 (adjusted) 0     5,953.4     ``release-2.0-trials.rst``
tool_port    final     30.4       0.0      6.0       n/a          0     3,312.3     ``release-2.0-trials.rst``
aspidiske    final     20.0       0.0      8.9       n/a          0     6,038.0     ``release-2.0-trials.rst``
tool_port    final     32.0       0.0      10.1      n/a          0     3,323.4     ``release-2.1.rst``
aspidiske    final     27.9       0.0      9.1       n/a          0     5,882.4     ``release-2.1.rst``
aspidiske    final     50.8       0.0      9.2       n/a          0     5,920.0     ``release-2.1.rst``
aspidiske    final     43.3       0.0      10.6      n/a          0     5,889.1     ``release-2.1.rst``
aspidiske    final     24.7       0.0      10.8      64 adjusted  0     5,822.6     ``release-2.1.rst``
tool_port    final     32.4       0.0      7.3       n/r          n/r   3,374.3     ``release-3.0.rst``
aspidiske    final     -5.2       -34.4    8.6       n/r          n/r   6,007.6     ``release-3.0.rst``
tool_port    final     27.2       0.0      11.6      n/r          n/r   3,320.4     ``release-3.0.rst``
aspidiske    trim      -14.2      n/r      n/r       n/r          n/r   n/r         ``release-3.0.rst``
aspidiske    trim      -10.7      n/r      n/r       n/r          n/r   n/r         ``release-3.0.rst``
tool_port    final     26.0       0.0      8.2       n/r          n/r   3,307.6     ``release-3.0.rst``
aspidiske    final     1.5        0.0      11.3      n/r          n/r   5,950.4     ``release-3.0.rst``
tool_port    final     24.1       0.0      5.1       n/r          n/r   3,344.1     ``release-3.0.rst``
aspidiske    final     15.3       0.0      8.1       n/r          n/r   5,877.2     ``release-3.0.rst``
tool_port    final     26.8       0.0      4.4       n/r          n/r   3,346.4     ``release-3.0.rst``
tool_port    final     20.7       0.0      5.2       n/r          n/r   3,298.3     ``release-3.0.rst``
aspidiske    final     3.1        0.0      10.4      n/r          n/r   6,038.7     ``release-3.0.rst``
aspidiske    trim      -8.9       n/r      n/r       n/r          n/r   n/r         ``release-3.0.rst``
tool_port    final     15.5       0.0      6.9       n/r          0     3,296.2     ``release-3.0.rst``
aspidiske    final     12.6       0.0      10.2      n/r          0     5,894.0     ``release-3.0.rst``
tool_port    final     20.6       0.0      8.6       1 (adjusted) 0     3,295.3     ``reset-repairs.rst``
aspidiske    final     11.4       0.0      8.7       8 (adjusted) 0     6,096.4     ``reset-repairs.rst``
aspidiske    final     10.2       0.0      8.7       8 (adjusted) 0     6,096.4     ``reset-repairs.rst``
aspidiske    trim      10.3       0.0      8.7       n/r          n/r   6,096.2     ``release-3.1.rst``
aspidiske    final     10.8       0.0      6.3       6 (adjusted) 0     6,089.5     ``release-3.1.rst``
aspidiske    final     10.0       0.0      7.8       6 (adjusted) 0     6,106.7     ``release-3.1.rst``
============ ========= ========== ======== ========= ============ ===== =========== ========================

The first clock run stopped in hold repair at its buffer cap. The first
route run stopped in detailed routing on the macro's pins, with the
figures of its global route, and the first final run stopped in fill,
with the figures of its detailed route. The three partition rows marked
``portback_signoff.rst`` are the layouts of the first whole sign-off, of
the halved strap pitch with input buffers, and of buffers on every port.
The top's global and detail rows are ideal-clock figures at SS. The row
marked ``top-rtl-freeze.rst`` is the top rebuilt at the frozen RTL, and
the last three rows are the rebuilds on the resized partition: the
partition, the top on it, and the top with the partition's fast view
read at the fast corner. The two rows marked ``top-ir-grid.rst`` are
the top rebuilt on the power grid sized for IR drop. The ``eco1`` rows
are release 1.1's ECO on that top: the first trial, with a ripple
comparator, timed at the edit's 37 endpoints only, and the built edit's
final stage over the whole top. The rows marked
``release-2.0-trials.rst`` are release 2.0's rebuilds from RTL with the
memory clock gates, in the order of that record; the last of each level
went to sign-off, and the top's groute row stopped on the hold-buffer
limit. The rows marked ``release-2.1.rst`` are release 2.1's partition
and its runs 1, 4, 9 and 12 (the release layout) of the top, in the order of
that record; "64 adjusted" is 64 gcell edges one track over the
adjusted capacity, each with free tracks. Overflow "1 (adjusted)" is one track on one
gcell edge over the capacity left by the 0.25 layer adjustment, with no
edge over its real track count; "6 (adjusted)" is six such edges after
the router's last pass, again with none short of real tracks. The rows marked
``release-3.0.rst`` are release 3.0's builds 1 to 12 in the order of
that record, timed against the 1.2 GHz constraints; the trim rows give
the worst setup after the top's trim, and "n/r" is a figure that was not
read off that build. The two after them are release 3.0's layouts. The
rows marked ``reset-repairs.rst`` are the layouts at the repaired RTL,
timed against the 1.2 GHz constraints: the partition, the top whose hold
cell broke the slew limit, and the top rebuilt with the second electrical
repair. The rows marked ``release-3.1.rst`` are one pass of the new trim
on that top's routed database, and the tops of the first and second
mend of the ingress window; the last went to sign-off.
