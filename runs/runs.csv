run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,note
001,vtf_lane,place,17.2,0.0,,,,15886,61,first synthesis (58141 cells) on the 227.2 x 118.8 um outline
002,vtf_lane,cts,-38.1,-17905.3,1.5,,,16617,63,scan_en setup timed at the functional period
003,vtf_lane,cts,0.5,0.0,10.0,,,16493,63,scan_en setup left to the shift mode
004,vtf_lane,route,6.6,0.0,6.5,0,0,16606,63,first detailed route; 36 gcell edges over the adjusted capacity only
005,chiffon_vtf,groute,-29.3,-78.7,,3551,,129164,90,trial on the lane's abstract and a stand-in dedupe; repair buffers in the spine channels
005,chiffon_vtf,groute,42.1,0.0,,0,,129060,90,trial on the lane's abstract and a stand-in dedupe; no rows in the spine channels and no region for the channel registers
006,chiffon_vtf,cts,-163.1,-3240.1,-79.6,,,,,"trial; the lane's placed abstract, whose clock pin drives 11000 flops"
006,chiffon_vtf,cts,8.3,0.0,-53.9,,,,,trial; the lane's clock-tree abstract; port registers clocked after the mean
007,vtf_dedupe,place,-126.6,-77074.2,,,,15871,65,first synthesis (43580 cells) in LVT on a 101.1 um spine; issue stage 27 gates deep
008,vtf_dedupe,place,20.3,0.0,,,,15825,60,SLVT open to repair (15.3% of cells) on the 105.8 um spine
009,vtf_dedupe,place,45.4,0.0,,,,15447,59,issue decision written flat (43594 cells); 10.0% SLVT
009,vtf_dedupe,cts,31.2,0.0,9.8,,,16264,62,tree 260 to 329 ps; 7600 hold buffers
010,vtf_lane,place,17.0,0.0,,,,15919,61,lane on the 219.0 x 123.1 um outline
010,vtf_lane,cts,16.7,0.0,10.0,,,17136,65,tree 256 to 278 ps; 6700 hold buffers
010,vtf_lane,route,16.3,0.0,8.5,0,0,17205,66,route on the 219.0 x 123.1 um outline
011,vtf_dedupe,route,19.6,0.0,8.6,0,0,16377,63,first route; fillers of both flavours
012,chiffon_vtf,groute,67.6,0.0,,0,,138717,92,both partitions' placed abstracts; repair at global routing (-23.7 before)
013,vtf_lane,signoff,18.9,0.0,7.9,0,0,26966,61,whole sign-off run: timing DRC LVS pass; bench items failed on stale vectors (since fixed); IR not reached
014,vtf_dedupe,signoff,35.7,0.0,6.1,0,0,26976,63,whole sign-off run: timing DRC LVS pass; IR 1.74% over 1.0%; mutants 25 of 30; gate-level runs stopped on a lane assertion (since removed)
015,vtf_lane,signoff,12.3,0.0,5.9,0,0,26966,64,whole sign-off run on 5.4 um straps: SIGNOFF PASS; IR 0.54% VDD 0.49% VSS
015,vtf_dedupe,signoff,20.1,0.0,8.3,0,0,26976,63,5.4 um straps; routing DRC power gate-level runs pass; IR VSS 1.32% over 1.0%; mutants 25 of 30; slack from the flow
013,chiffon_vtf,route,-9.3,,2.6,0,0,,,"both partitions' abstracts of 09:58; core from 1.08 um above the south edge, partitions by the macro placer; tree 389 to 718 ps"
018,vtf_lane,signoff,12.3,0.0,5.9,0,0,26966,64,whole run with the lane's own bench as an extra bench: SIGNOFF PASS; mutants 29 of 30
016,vtf_dedupe,signoff,27.7,0.0,8.2,0,0,26976,63,straps beside the bank columns; whole run: SIGNOFF PASS; IR 0.46% VDD 0.49% VSS; mutants 27 of 30
017,chiffon_vtf,cts,37.4,0.0,10.0,,,138747,92,partitions' final views; reg_clk root chain of 12 buffers aligns it with core_clk; 6682 hold buffers
017,chiffon_vtf,route,-10.6,-10.6,2.9,0,0,139339,92,partitions on the top's tracks; +11.1 at global routing after repair
017,chiffon_vtf,final,21.3,0.0,10.6,0,0,139453,92,after the ECO stage (setup margin 15 ps; 1571 cells; 3834 nets routed again) and fill; no slew or load miss
017,chiffon_vtf,signoff,31.4,0.0,10.0,0,0,,,placement macros grid routing slack clocks electrical only: all pass (SIGNOFF PARTIAL)
020,vtf_dedupe,signoff,16.1,0.0,8.3,0,0,26976,63,issue order with unsigned offsets; whole run: SIGNOFF PASS; equivalence proved; mutants 28 of 30
019,chiffon_vtf,signoff,31.4,0.0,10.0,0,0,153360,,first whole run: structure (fixed burst fields and address bits) and IR (feed points off the straps) failed; IR alone then 4.31% VDD 4.89% VSS at single partition nodes
021,chiffon_vtf,signoff,-7.8,-37.6,8.5,0,0,153360,,second whole run on the dedupe's new views: slack (18 input paths) and levels (lane run before the RTL fix) failed; DRC LVS pass; IR tool rows
021,chiffon_vtf,eco,10.6,0.0,26.4,0,0,,,trial: second setup repair after hold repair; sign-off timing groups only: setup +10.6 ps; one slew miss 322 ps; not kept
022,vtf_lane,signoff,12.3,0.0,5.9,0,0,26966,64,whole run on the frozen RTL: SIGNOFF PASS; figures as run 018
023,chiffon_vtf,eco,7.7,0.0,8.3,0,0,,,second setup repair by sizing alone after hold repair; sign-off timing and electrical groups only: setup +7.7 ps hold +8.3 ps; kept
023,chiffon_vtf,ir,,,,,,,,sign-off 1.6d static IR alone: 1.65%/1.34% with no partition run present (partitions at 0.0 mW); 4.31%/4.89% with the lane's run (lane current at one centre node); tool rows kept
024,vtf_lane,signoff,12.3,0.0,5.9,0,0,26966,64,make signoff on a rebuilt build folder: SIGNOFF PASS; figures as run 022
024,vtf_dedupe,signoff,16.1,0.0,8.3,0,0,26976,62,make signoff on a rebuilt build folder: SIGNOFF PASS; figures as run 020
024,chiffon_vtf,signoff,7.7,0.0,8.3,0,0,153360,,make signoff with the ECO stage's second setup repair by sizing: SIGNOFF OPEN (only the IR tool rows); DRC LVS pass; flat -4.0 ps listed
025,vtf_lane,final,40.2,0.0,23.3,,0,,63,setup repair with 25 ps in hand and SLVT allowed (18.6% of instances); flat func slow +16.2 ps in every lane (was -4.0 in lanes 1 and 3)
025,vtf_lane,signoff,46.9,0.0,6.6,0,0,26966,,whole sign-off on the rebuilt lane: all checks pass but the record of run 024's figures; 71.0 mW
027,chiffon_vtf,final,19.4,0.0,12.0,0,0,153360,,constraints read again on each set of parasitics; hold repaired once more only in the ECO stage; 11129 hold buffers (was 14109); sign-off slack group +18.0 / +11.7 ps
028,vtf_lane,signoff,,,,,,,,bench coverage and mutants only: assertions back; 29/30 and 20/20 mutants; the survivor #12 equivalent under legal inputs
028,vtf_dedupe,signoff,,,,,,,,bench coverage and mutants only: 29/30 and 19/20 mutants; survivors #24 and #101 equivalent under legal inputs
029,chiffon_vtf,bench,,,,,,,,workload_late: 96-key lists with 100-cycle responses 128 cycles a tile (218 on the old write master); full 128-key lists 158 listed
030,vtf_lane_eco,final,39.9,0.0,6.1,,0,,,late change as an ECO on the rebuilt frozen lane: 142 of 72445 instances changed (0.20%); sign-off groups +46.9 / +5.5 ps; flat +15.6 ps
031,vtf_lane,signoff,46.9,0.0,6.6,0,0,26966,,make signoff RECORD=1 on a clean clone of 1f8f340: SIGNOFF PASS; 71.0 mW; IR 0.55% / 0.47%
031,vtf_dedupe,signoff,16.1,0.0,8.3,0,0,26976,,make signoff RECORD=1 on a clean clone of 1f8f340: SIGNOFF PASS; 80.0 mW
031,vtf_lane_eco,signoff,46.9,0.0,5.5,0,0,26966,,make signoff RECORD=1: SIGNOFF PASS; 142 of 72445 instances changed (0.20%); latency 13
031,chiffon_vtf,signoff,15.1,0.0,8.2,0,0,153360,,make signoff RECORD=1: SIGNOFF OPEN (only the IR tool rows: 3.52% / 3.85%); make ir-top 1.75% / 1.54%; flat +18.3 ps
031,chiffon_vtf_eco,signoff,15.1,0.0,8.2,0,0,153360,,make signoff RECORD=1: SIGNOFF PASS printed and not taken: the lanes counted at 0 mW and left out of levels (configuration fixed in c066f18; run 032)
032,chiffon_vtf_eco,signoff,15.1,0.0,8.2,0,0,153360,,whole run with the lanes as levels (78.26 mW each): 27 passed; IR tool rows open (3.88% / 4.24%); record failed on run 031's power; power recorded again (409.6 mW)
033,chiffon_vtf_eco,signoff,15.1,0.0,8.2,0,0,153360,,whole run after the power was recorded again: SIGNOFF OPEN (28 passed; only the IR tool rows open)
034,chiffon_vtf,eco,47.2,0.0,8.8,0,0,153360,,clock plan trials on the working build: hold cells 9432 -> 1333; sign-off slack +47.2 / +8.8 ps on the last trial; flat timing met
035,vtf_lane,signoff,46.9,0.0,6.6,0,0,26966,,make signoff RECORD=1 on 4db58a9: SIGNOFF PASS
035,vtf_dedupe,signoff,16.1,0.0,8.3,0,0,26976,,make signoff RECORD=1: SIGNOFF PASS
035,vtf_lane_eco,signoff,46.9,0.0,5.5,0,0,26966,,make signoff RECORD=1: SIGNOFF PASS
035,chiffon_vtf,signoff,47.2,0.0,8.8,0,0,153360,,make signoff RECORD=1: SIGNOFF OPEN (only the IR tool rows: 3.52% / 3.85%); 1333 hold buffers; latency 514 ps; make ir-top 1.68% / 1.54%
035,chiffon_vtf_eco,signoff,47.2,0.0,8.8,0,0,153360,,make signoff RECORD=1: SIGNOFF OPEN (only the IR tool rows: 3.88% / 4.24%); make ir-top-eco 1.70% / 1.54%
036,vtf_lane,signoff-timing,46.9,0.0,6.6,,,26966,,shift mode with scan_en free; layout of release 1.0; timing and crossings pass
036,vtf_dedupe,signoff-timing,16.1,0.0,8.3,,,26976,,shift mode with scan_en free; layout of release 1.0; timing and crossings pass
036,chiffon_vtf,signoff-timing,-28.3,-28.3,8.5,,,153360,,trial 1: views with scan arcs; scan_in[2] to chain 2's first SI 539 um away misses the half-period budget
036,chiffon_vtf,signoff-timing,23.6,0.0,8.3,,,153360,,trial 2: each chain starts at the end nearer its scan_in port (chain 2 reversed); 1342 hold buffers; scan_in[3] 2 hold buffers as before
037,vtf_lane,signoff,46.9,0.0,6.6,0,0,26966,,make signoff RECORD=1 on 8f2cf28: SIGNOFF PASS; shift mode with scan_en free
037,vtf_dedupe,signoff,16.1,0.0,8.3,0,0,26976,,make signoff RECORD=1: SIGNOFF PASS; shift mode with scan_en free
037,vtf_lane_eco,signoff,46.9,0.0,5.5,0,0,26966,,make signoff RECORD=1: SIGNOFF PASS
037,chiffon_vtf,signoff,23.6,0.0,8.3,0,0,153360,,make signoff RECORD=1: SIGNOFF OPEN (only the IR tool rows: 3.52% / 3.85%); 1342 hold buffers; latency 513 ps; make ir-top 1.57% / 1.54%; reg_clk may lead 17.9 ps and lag 42.9 ps
037,chiffon_vtf_eco,signoff,23.6,0.0,8.3,0,0,153360,,make signoff RECORD=1: SIGNOFF OPEN (only the IR tool rows: 3.88% / 4.24%); make ir-top-eco 1.59% / 1.54%
037,chiffon_vtf,release,23.6,0.0,8.3,0,0,153360,,signoff run --release alone on run 037's build: SIGNOFF FAIL; 29 passed; failed only ir (the tool rows); drc and lvs pass
037,chiffon_vtf_eco,release,23.6,0.0,8.3,0,0,153360,,signoff run --release alone on run 037's build: SIGNOFF FAIL; 29 passed; failed only ir (the tool rows); drc and lvs pass
038,chiffon_vtf,bench-trace,,,,,,,,workload_late_full traced: release 1.2 158 cycles a tile at delays 0 50 100 (drain-bound); packed halves 128 at 0 to 200 and 155 at 250
039,vtf_dedupe,signoff-slack,15.1,0.0,4.7,,,26976,,trial: first packed dedupe layout (drain_read into the address enables; hold margin 10)
039,chiffon_vtf,signoff-slack,13.0,0.0,3.2,,,153360,,trial: six-deep 88-bit queue; wready into the reservation count; preset crossing at FF
039,vtf_dedupe,signoff-slack,51.6,0.0,10.7,,,26976,,trial: addresses follow drain_addr; hold margin 15
039,chiffon_vtf,signoff-slack,31.0,0.0,11.3,,,153360,,trial: crossing and input hold passes; dedupe delay section on extracted wires; 1573 hold buffers
039,vtf_lane,signoff,46.9,0.0,6.6,0,0,26966,,make signoff RECORD=1 on adb4f6e: SIGNOFF PASS
039,vtf_dedupe,signoff,51.6,0.0,10.7,0,0,26976,,make signoff RECORD=1: SIGNOFF PASS; 44908 cells
039,vtf_lane_eco,signoff,46.9,0.0,5.5,0,0,26966,,make signoff RECORD=1: SIGNOFF PASS
039,chiffon_vtf,signoff,31.0,0.0,11.3,0,0,153360,,make signoff RECORD=1: SIGNOFF OPEN (only the IR tool rows: 3.52% / 3.85%); full lists 128 cycles; 1573 hold buffers; equivalence job undecided
039,chiffon_vtf_eco,signoff,31.0,0.0,11.3,0,0,153360,,make signoff RECORD=1: SIGNOFF OPEN (only the IR tool rows: 3.88% / 4.24%); make ir-top-eco 1.53% / 1.62%; equivalence job undecided
039,chiffon_vtf,release,31.0,0.0,11.3,0,0,153360,,signoff run --release on run 039's build: SIGNOFF FAIL; 28 passed; failed only ir (the tool rows)
039,chiffon_vtf_eco,release,31.0,0.0,11.3,0,0,153360,,signoff run --release on run 039's build: SIGNOFF FAIL; 28 passed; failed only ir (the tool rows)
040,chiffon_vtf,signoff-slack,6.1,0.0,9.2,,,,,trial: phase in bytes and queue head selected entry by entry; both tops' equivalence jobs prove; worst path through the row shift
040,chiffon_vtf,signoff-slack,31.4,0.0,9.9,,,,,trial: bits held counted in bytes (row shift four select stages); released
040,chiffon_vtf,signoff,31.4,0.0,9.9,0,0,153360,,make signoff RECORD=1 on be523e9: SIGNOFF OPEN (only the IR tool rows: 3.52% / 3.85%); equivalence jobs proved; 1507 hold buffers
040,chiffon_vtf_eco,signoff,31.4,0.0,9.9,0,0,153360,,make signoff RECORD=1 on be523e9: SIGNOFF OPEN (only the IR tool rows: 3.88% / 4.24%); make ir-top-eco 1.56% / 1.66%; equivalence jobs proved
040,chiffon_vtf,release,31.4,0.0,9.9,0,0,153360,,signoff run --release on run 040's build: SIGNOFF FAIL; 28 passed; failed only ir (the tool rows)
040,chiffon_vtf_eco,release,31.4,0.0,9.9,0,0,153360,,signoff run --release on run 040's build: SIGNOFF FAIL; 28 passed; failed only ir (the tool rows)
041,vtf_dedupe,signoff-slack,44.9,0.0,-5.7,,,,,trial: islands abutted; lane-queue port registers lose 23 ps of hold between the route stage's repair and the routed wires
041,vtf_dedupe,signoff-slack,79.2,0.0,11.8,,,,,trial: hold padded after routing (12 ps) and setup margin 50
041,chiffon_vtf,signoff-slack,6.9,0.0,8.4,,,,,trial: input hold cell on m_axi_wready's trunk takes 45 ps of setup
041,chiffon_vtf,signoff-slack,38.1,0.0,8.2,,,,,trial: hold repair keeps 25 ps of setup
041,vtf_lane,signoff-slack,53.6,0.0,0.8,,,,,trial: two sites between island cells; lane input ports
041,chiffon_vtf,signoff-slack,-3.2,0.0,6.1,,,,,trial: two sites between island cells; m_axi_wready through load buffers into an early-clocked write master
041,chiffon_vtf,signoff-slack,26.9,0.0,4.7,,,,,trial: top repair may take SLVT; paths into the partitions' pins
041,vtf_lane,signoff-slack,53.6,0.0,8.1,,,,,lane pads inputs 8 ps more after routing; released (39 islands 663 spares)
041,vtf_lane_eco,signoff-slack,53.5,0.0,4.9,,,,,released; 135 of 74268 instances changed
041,vtf_dedupe,signoff-slack,79.9,0.0,11.8,,,,,released (39 islands 663 spares)
041,chiffon_vtf,signoff-slack,39.8,0.0,9.5,,,,,top pads paths into the partitions and gated ends 6 ps more; released (16 islands 275 spares; 3323 hold buffers)
042,chiffon_vtf_metal_eco,metal-eco,19.2,0.0,12.0,0,0,,,router's figures; 29 spares of five islands; 54 nets routed again; layers M1-M6 and V1-V5 changed (M6 and V5 only the reset net); new paths +211.8 setup / +26.0 hold
043,vtf_lane,signoff,53.6,0.0,8.1,0,0,,60.0,make signoff RECORD=1 on 7dc4fca: SIGNOFF PASS; 663 spare cells; 71.8 mW; IR 0.71%
043,vtf_lane_eco,signoff,53.5,0.0,4.9,0,0,,,make signoff RECORD=1 on 7dc4fca: SIGNOFF PASS; 135 of 74268 instances changed
043,vtf_dedupe,signoff,79.9,0.0,11.8,0,0,,59.9,first run in the record killed out of memory beside a CI run; run again alone on the same build: SIGNOFF PASS; 663 spare cells
043,chiffon_vtf,signoff,39.8,0.0,9.5,0,0,153360,,make signoff RECORD=1 on 7dc4fca: SIGNOFF FAIL on levels (the dedupe's killed run) and open IR tool rows (3.56% / 3.89%); make ir-top 1.81% / 1.66%; 275 spare cells
043,chiffon_vtf_eco,signoff,39.8,0.0,9.5,0,0,153360,,make signoff RECORD=1 on 7dc4fca: SIGNOFF FAIL on levels and open IR tool rows (3.93% / 4.29%); make ir-top-eco 1.84% / 1.68%
043,chiffon_vtf_metal_eco,signoff,35.4,0.0,9.5,0,0,153360,,make signoff RECORD=1 on 7dc4fca: SIGNOFF FAIL on levels and open IR tool rows (3.93% / 4.29%); frozen passed; make ir-top-metal-eco 1.84% / 1.68%; equivalence proved
044,vtf_lane,signoff,53.6,0.0,8.1,0,0,,60.0,make signoff RECORD=1 on f580d06 alone on the machine: SIGNOFF PASS; layouts equal run 043's; 71.8 mW; IR 0.71%
044,vtf_lane_eco,signoff,53.5,0.0,4.9,0,0,,,make signoff RECORD=1 on f580d06: SIGNOFF PASS; 135 of 74268 instances changed
044,vtf_dedupe,signoff,79.9,0.0,11.8,0,0,,59.9,make signoff RECORD=1 on f580d06: SIGNOFF PASS; mutants 93.3% / 95.0% (26 set aside by sign-off's rule)
044,chiffon_vtf,signoff,39.8,0.0,9.5,0,0,153360,,make signoff RECORD=1 on f580d06: SIGNOFF OPEN on the IR tool rows alone (3.56% / 3.89%); 385.1 mW; make ir-top 1.81% / 1.66%
044,chiffon_vtf_eco,signoff,39.8,0.0,9.5,0,0,153360,,make signoff RECORD=1 on f580d06: SIGNOFF OPEN on the IR tool rows alone (3.93% / 4.29%); 414.7 mW; make ir-top-eco 1.84% / 1.68%
044,chiffon_vtf_metal_eco,signoff,35.4,0.0,9.5,0,0,153360,,make signoff RECORD=1 on f580d06: SIGNOFF OPEN on the IR tool rows alone (3.93% / 4.29%); frozen passed; make ir-top-metal-eco 1.84% / 1.68%; equivalence proved
045,vtf_lane,signoff,53.6,0.0,8.1,0,0,,60.0,make signoff RECORD=1 on b374b3e alone on the machine: SIGNOFF PASS; layout of release 1.4; 71.8 mW; IR 0.71%; SLVT 21.2% of final cells
045,vtf_lane_eco,signoff,53.5,0.0,4.9,0,0,,,make signoff RECORD=1 on b374b3e: SIGNOFF PASS; 135 of 74268 instances changed
045,vtf_dedupe,signoff,82.2,0.0,11.3,0,0,,60.1,make signoff RECORD=1 on b374b3e: SIGNOFF PASS; mended issue stage and bank laid out again; 81.3 mW; IR 0.57%; mutants 90.0% / 95.0%
045,chiffon_vtf,signoff,41.8,0.0,8.1,0,0,153360,,make signoff RECORD=1 on b374b3e: SIGNOFF OPEN on the IR tool rows alone (3.56% / 3.89%); mended write master laid out again; 385.0 mW; make ir-top 1.49% / 1.64%
045,chiffon_vtf_eco,signoff,41.8,0.0,8.0,0,0,153360,,make signoff RECORD=1 on b374b3e: SIGNOFF OPEN on the IR tool rows alone (3.93% / 4.29%); 414.6 mW; make ir-top-eco 1.51% / 1.66%
045,chiffon_vtf_metal_eco,signoff,41.0,0.0,8.0,0,0,153360,,make signoff RECORD=1 on b374b3e: SIGNOFF OPEN on the IR tool rows alone (3.93% / 4.29%); frozen passed; nine masks; equivalence proved
