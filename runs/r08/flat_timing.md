| Figure | SS | FF |
|---|---|---|
| Whole block, setup WNS / TNS (ps) | -26.1 / -178.6 | 240.1 / 0.0 |
| Whole block, hold WNS / TNS (ps) | 21.3 / 0.0 | -7.7 / -30.6 |
| Spine registers to partitions, setup WNS / TNS (ps) | 494.5 / 0.0 (20 endpoints) | 694.3 / 0.0 (20 endpoints) |
| Spine registers to partitions, hold WNS / TNS (ps) | 48.9 / 0.0 (20 endpoints) | 0.9 / 0.0 (20 endpoints) |
| Partitions to spine registers, setup WNS / TNS (ps) | 221.6 / 0.0 (172 endpoints) | 520.1 / 0.0 (172 endpoints) |
| Partitions to spine registers, hold WNS / TNS (ps) | 39.1 / 0.0 (172 endpoints) | 1.2 / 0.0 (172 endpoints) |
| Block inputs to partitions, setup WNS / TNS (ps) | -26.1 / -178.6 (13736 endpoints) | 240.1 / 0.0 (13736 endpoints) |
| Block inputs to partitions, hold WNS / TNS (ps) | 50.0 / 0.0 (13736 endpoints) | 0.9 / 0.0 (13736 endpoints) |
| Partitions to block outputs, setup WNS / TNS (ps) | 43.2 / 0.0 (80 endpoints) | 308.0 / 0.0 (80 endpoints) |
| Partitions to block outputs, hold WNS / TNS (ps) | 195.7 / 0.0 (80 endpoints) | 86.9 / 0.0 (80 endpoints) |
