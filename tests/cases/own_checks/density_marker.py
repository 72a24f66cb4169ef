#!/usr/bin/env python3
"""Write a density report with one minimum and one maximum Metal1 marker, and the log of a
finished run whose Metal1 density is over its maximum."""

import sys

report, log = sys.argv[1], sys.argv[2]
with open(report, "w", encoding="utf-8") as handle:
    handle.write("""<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <top-cell>tern_dpd</top-cell>
 <categories>
  <category>
   <name>M2.j</name>
   <description>5.17. M2.j: Min. global Metal2 density [%]: 35.00.</description>
  </category>
  <category>
   <name>M1.k</name>
   <description>5.16. M1.k: Max. global Metal1 density [%]: 60.00.</description>
  </category>
 </categories>
 <cells>
  <cell>
   <name>tern_dpd</name>
  </cell>
 </cells>
 <items>
  <item>
   <category>'M2.j'</category>
   <cell>tern_dpd</cell>
   <values>
    <value>polygon: (0,0;0,1;1,1;1,0)</value>
   </values>
  </item>
  <item>
   <category>'M1.k'</category>
   <cell>tern_dpd</cell>
   <values>
    <value>polygon: (0,0;0,1;1,1;1,0)</value>
   </values>
  </item>
 </items>
</report-database>
""")
with open(log, "w", encoding="utf-8") as handle:
    handle.write("Metal1     Density % = 61.50%  [Min = 35.00%,  Max = 60.00%]\n")
    handle.write("Metal2     Density % = 20.00%  [Min = 35.00%,  Max = 60.00%]\n")
    handle.write("KLayout DRC run for density table completed in 1.00 seconds\n")
