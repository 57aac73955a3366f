Runs r30 and r32: release 1.1 and 1.2 rebuilt beside the derivative
===================================================================

The derivative must leave release 1.1 and release 1.2 as they are. Each
of these runs rebuilt both from a checkout with its own build folder,
with ``make flow-backend freq-backend`` at the pinned thread counts, and
compared the final DEF, netlist and GDS with run r26's build of commit
7a4993f (``make same-layout``).

Run r30 was a clean checkout of commit d19d5ab, the first with the
derivative's make rules, scenario changes and sign-off configuration.
Every stage key of both flow folders, from synthesis to GDS, equals r26's,
so every stage read the same inputs::

   6_final.def: equal byte for byte
   6_final.v: equal byte for byte
   6_final.gds: equal in 10329218 and 10329218 records, header dates left out
   same layout
   6_final.def: equal byte for byte
   6_final.v: equal byte for byte
   6_final.gds: equal in 10341079 and 10341079 records, header dates left out
   same layout

The first block is release 1.1 (``build/flow``), the second the ECO
(``build/freq/flow``).

Run r32 repeated r30's build from the clock-tree stage with the
clock-tree script of run r31, which takes logic gates back out of the pin
channels after the stage's last legalization. Release 1.1 has no gate in
a channel there, so the script finds none, moves nothing and runs no
further legalization. Its clock-tree database is equal to r26's by md5
(``4c1cb1e0b8f9aec1c1f6ba8f2ad285bc``).
The stage keys from the clock tree on differ from r26's, since the
script changed, and the global-route database differs from r26's in
byte order, as in runs r20 and r21 and in runs r25 and r26. The final
views of both builds are r26's::

   6_final.def: equal byte for byte
   6_final.v: equal byte for byte
   6_final.gds: equal in 10329218 and 10329218 records, header dates left out
   same layout
   6_final.def: equal byte for byte
   6_final.v: equal byte for byte
   6_final.gds: equal in 10341079 and 10341079 records, header dates left out
   same layout

Both runs used ``/var/cache`` build folders of their own, kept beside
r26's build of commit 7a4993f, which served as the reference. Neither
ran the sign-off, since their final views are r26's.
