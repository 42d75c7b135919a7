..
   ============================================================================
   crossings.rst : clock-domain crossing list
   ============================================================================

=== ============================= ============== ========================== =========================================== ==========================
No. Signal                        From, to       Method                     What bounds it                              Routed-delay bound
=== ============================= ============== ========================== =========================================== ==========================
1   power-on reset                counter, ref   reset synchronizer         asynchronous assert, two-flop release       none needed
2   PLL lock                      PLL, ref       two-flop synchronizer      64 reference cycles of steady lock          none needed
3   domain reset requests         ref, each      reset synchronizer         request held 64 reference cycles            none needed
4   clock-monitor toggle          group, ref     two-flop synchronizer      each level lasts 53 ns, above 40 ns         none needed
5   group present, group in reset ref, core      two-flop synchronizer      independent bits, levels                    none needed
6   soft-reset request, mask      core, ref      request and acknowledge    mask held until acknowledged                mask 40 ns
7   register request, payload     host, core     four-phase handshake       payload held until acknowledged             payload 20 ns
8   register acknowledge, data    core, host     four-phase handshake       read data held until the next request       read data 10 ns
9   bridge framing error          host, core     four-phase handshake       single event bit                            none needed
10  elastic write pointer         group, core    Gray code, two-flop sync   one bit changes per write                   bit skew 20 ns
11  elastic read pointer          core, group    Gray code, two-flop sync   one bit changes per read                    bit skew 6.67 ns
12  elastic overflow              group, core    toggle with acknowledge    one toggle per round, drops merged          none needed
13  receiver lock                 group, core    two-flop synchronizer      level                                       none needed
14  front-end stop and reset      ref, front end asynchronous control       ECLKSYNCB and CLKDIVF sequence              none needed
15  pair input delays             core, ref      two equal samples          a value is taken after two equal samples    none needed
16  record words                  core, sdram    Gray-coded FIFO pointers   one bit changes per word                    bit skew 10 ns
17  record FIFO read pointer      sdram, core    Gray-coded FIFO pointers   one word popped per SDRAM cycle             bit skew 10 ns
18  reservations, record ends     core, sdram    Gray-coded event count     events two SDRAM cycles apart or more       bit skew 10 ns
19  ring snapshot                 sdram, core    request and acknowledge    snapshot held until acknowledged            payload 20 ns
20  stream words                  sdram, host    Gray-coded FIFO pointers   one bit changes per word                    bit skew 10 ns
21  stream FIFO read pointer      host, sdram    Gray-coded FIFO pointers   one bit changes per word                    bit skew 10 ns
22  record done                   host, sdram    Gray-coded event count     events many host cycles apart               bit skew 10 ns
23  crossing half out of reset    each, own      two-flop synchronizer      level, from a flop on the half's reset      none needed
24  trigger and resync pins       pin, core      two-flop synchronizer      each level lasts 60 ns, three core cycles   none needed
25  STREAM enable                 core, host     two-flop synchronizer      level, acted on at chunk boundaries         none needed
26  host reset pending            ref, host      two-flop synchronizer      level, latched by the adapter until reset   none needed
27  host reset ready              host, ref      two-flop synchronizer      level held until the host reset             none needed
28  stream crossing stop          ref, host      two-flop synchronizer      level, 4 reference cycles ahead of reset    flag 20 ns
29  record crossing stop          ref, core      two-flop synchronizer      level, 4 reference cycles ahead of reset    flag 20 ns
30  record and stream stops       ref, sdram     two-flop synchronizer      level, 4 reference cycles ahead of reset    flag 20 ns
31  group stops                   ref, core      two-flop synchronizer      level, 4 reference cycles ahead of reset    flag 20 ns
=== ============================= ============== ========================== =========================================== ==========================
