Runs
====

One row for each run of the flow that decided something. Slack is the worst
setup slack at ss_100C_1v60 and hold slack at ff_n40C_1v95, with the SDC of
the func mode (5% OCV, 10% on the SRAMs, 0.4 ns setup and 0.05 ns hold
uncertainty) and ideal clocks, before the clock tree. Overflow is the global
router's total. Area is the standard-cell area with taps, SRAMs excluded.
Figures that rest on the SRAMs' typical-only timing view are estimates.

==========  ============  ===========  =========  ==========  ========  ======  ============  ===================
Run         Stage         WNS (ns)     TNS (ns)   Hold (ns)   Overflow  DRC     Area (um2)    Record
==========  ============  ===========  =========  ==========  ========  ======  ============  ===================
synth-1     synthesis     +4.23 (a)    0          +0.07 (a)   not run   --      475,377       synthesis-width
place-1     placement     +0.192       0          +0.149      9,830     --      580,633       placement-1
place-2     placement     +0.518       0          +0.138      not run   --      586,560       placement-1
groute-1    global route  -6.81        n/r        +0.152      11,868    --      586,560       congestion-1
groute-2    global route  -4.84        n/r        +0.152      8,171     --      n/r           congestion-1
groute-3    global route  -2.41        n/r        +0.155      9,587     --      n/r           congestion-1
groute-4    global route  -6.53        n/r        +0.154      12,967    --      n/r           congestion-1
groute-5    global route  -3.54        n/r        +0.154      2,439     --      n/r           congestion-1
groute-6    global route  -4.23        n/r        +0.154      9,595     --      574,226       congestion-2
groute-7    global route  -4.42        n/r        n/r         11,963    --      574,226       congestion-2
place-3     placement     -5.79 (b)    n/r        +0.150      not run   --      567,566       congestion-2
groute-8    global route  -6.89        n/r        n/r         3,979     --      567,566       congestion-2
cts-1       clock tree    +0.097       0          +0.042      not run   --      n/r           congestion-2
groute-9    global route  -5.56        n/r        3,450 (c)   10,493    --      n/r           congestion-2
place-4     placement     -5.93 (b)    n/r        +0.150      not run   --      570,322       congestion-2
cts-2       clock tree    +0.067       0          +0.044      not run   --      n/r           congestion-2
groute-10   global route  n/r          n/r        n/r         33,255    --      n/r           congestion-3
place-5     placement     -1.68 (d)    n/r        +0.149      not run   --      573,342       congestion-3
cts-3       clock tree    +0.050       0          +0.044      not run   --      n/r           congestion-3
groute-11   global route  -14.61       -509.23    -1.891      12,392    --      n/r           congestion-3
place-6     placement     -0.70        n/r        +0.159      not run   --      566,193       congestion-3
cts-4       clock tree    -0.126       -0.334     +0.020      not run   --      n/r           congestion-3
groute-12   global route  -11.79       -831.79    -2.555      11,152    --      n/r           congestion-3
route-1     GDS           -13.30       n/r        -0.535      11,152    14,628  564,870       route-1
groute-13   global route  n/r          n/r        n/r         3,870     --      n/r           congestion-4
groute-14   global route  -5.162       -191.99    -2.799 (f)  183       --      n/r           congestion-4
place-7     placement     -0.564       -5.10      +0.159      not run   --      565,106       congestion-4
cts-5       clock tree    -0.005       -0.005     +0.022      not run   --      n/r           congestion-4
groute-15   global route  -4.198       -210.20    -2.368 (f)  236       --      n/r           congestion-4
place-8     placement     n/r          n/r        n/r         not run   --      n/r           congestion-4
place-9     placement     -18.603      -11,549    +0.159      not run   --      564,478       congestion-4
place-10    placement     -7.02 (e)    n/r        +0.159      not run   --      565,130       congestion-4
cts-6       clock tree    -0.010       -0.010     +0.034      not run   --      n/r           congestion-4
groute-16   global route  -2.939       -220.45    -1.891 (f)  194       --      n/r           congestion-4
place-11    placement     n/r          n/r        n/r         not run   --      n/r           congestion-4
place-12    placement     -7.016 (e)   -9,069     +0.159      not run   --      565,187       route-2
cts-7       clock tree    -0.010       -0.010     +0.038      not run   --      n/r           route-2
groute-17   global route  -3.171       -239.90    -1.875 (f)  246       --      n/r           route-2
place-13    placement     n/r          n/r        n/r         not run   --      n/r           congestion-4
route-2     GDS           -4.483       -260.5     -0.013      246       5,827   582,460       route-2
place-14    placement     -4.787       -498.80    +0.159      not run   --      654,374       ring-1
cts-8       clock tree    -2.144       -29.01     +0.034      not run   --      n/r           ring-1
groute-18   global route  n/r          n/r        n/r         199,601   --      n/r           ring-1
place-15    placement     -6.027       -636.10    +0.159      not run   --      660,288       ring-1
place-16    placement     -6.417       -299.53    +0.159      not run   --      588,342       ring-1
cts-9       clock tree    -3.378       -44.09     +0.025      not run   --      n/r           ring-1
groute-19   global route  n/r          n/r        n/r         305,777   --      n/r           ring-1
groute-20   global route  n/r          n/r        n/r         n/r (g)   --      n/r           ring-1
groute-21   global route  n/r          n/r        n/r         n/r (g)   --      n/r           ring-1
place-17    placement     -4.864       -735.48    +0.160      not run   --      590,770       ring-1
cts-10      clock tree    -4.029       -38.53     +0.041      not run   --      n/r           ring-1
groute-22   global route  n/r          n/r        n/r         283,297   --      n/r           ring-1
place-18    placement     -6.561       -320.11    +0.159      not run   --      586,849       ring-1
cts-11      clock tree    -1.501       -19.73     +0.038      not run   --      n/r           ring-1
groute-23   global route  n/r          n/r        n/r         144,128   --      n/r           ring-1
place-19    placement     -7.103       -1,516.3   +0.160      not run   --      589,633       ring-1
cts-12      clock tree    -2.993       -43.27     +0.030      not run   --      n/r           ring-1
groute-24   global route  n/r          n/r        n/r         201,810   --      n/r           ring-1
place-20    placement     -6.576       -657.27    +0.160      not run   --      590,483       ring-1
cts-13      clock tree    -2.747       -39.12     -0.023      not run   --      n/r           ring-1
groute-25   global route  n/r          n/r        n/r         225,115   --      n/r           ring-1
place-21    placement     -3.637       -158.21    +0.162      not run   --      577,715       ring-1
cts-14      clock tree    -0.621       -1.08      +0.037      not run   --      n/r           ring-1
groute-26   global route  n/r          n/r        n/r         117,207   --      n/r           ring-1
place-22    placement     n/r          n/r        n/r         not run   --      n/r           ring-1
place-23    placement     -2.648       -377.83    +0.162      not run   --      575,292       ring-1
cts-15      clock tree    -0.251       -0.36      +0.044      not run   --      n/r           ring-1
groute-27   global route  n/r          n/r        n/r         94,339    --      n/r           ring-1
place-24    placement     -2.826       -173.40    +0.136      not run   --      573,301       ring-2
cts-16      clock tree    -0.058       -0.27      +0.024      not run   --      n/r           ring-2
groute-28   global route  n/r          n/r        n/r         101,389   --      n/r           ring-2
place-25    placement     -2.357       -465.30    +0.160      not run   --      574,216       ring-2
cts-17      clock tree    -0.033       -0.03      +0.044      not run   --      n/r           ring-2
groute-29   global route  n/r          n/r        n/r         71,059    --      n/r           ring-2
place-26    placement     -4.379       -264.36    +0.160      not run   --      589,826       ring-2
cts-18      clock tree    -0.407       -1.57      +0.045      not run   --      n/r           ring-2
groute-30   global route  n/r          n/r        n/r         168,661   --      n/r           ring-2
place-27    placement     -5.052       -117.83    +0.158      not run   --      571,125       ring-2
cts-19      clock tree    -0.067       -0.16      +0.043      not run   --      n/r           ring-2
groute-31   global route  n/r          n/r        n/r         75,365    --      n/r           ring-2
place-28    placement     n/r          n/r        n/r         not run   --      n/r           ring-2
place-29    placement     -2.272       -100.55    +0.159      not run   --      570,714       ring-2
cts-20      clock tree    -0.134       -1.20      +0.035      not run   --      n/r           ring-2
groute-32   global route  n/r          n/r        n/r         96,638    --      n/r           ring-2
place-30    placement     -2.249       -406.91    +0.159      not run   --      570,665       ring-2
cts-21      clock tree    -0.082       -0.15      +0.042      not run   --      n/r           ring-2
groute-33   global route  n/r          n/r        n/r         87,775    --      n/r           ring-2
groute-34   global route  n/r          n/r        n/r         n/r (h)   --      n/r           ring-2
groute-35   global route  n/r          n/r        n/r         173,718   --      n/r           ring-2
groute-36   global route  n/r          n/r        n/r         72,314    --      n/r           ring-2
route-3     detailed      n/r          n/r        n/r         71,059    (i)     n/r           ring-2
place-31    placement     -3.066       -202.05    +0.159      not run   --      574,919       ring-2
cts-22      clock tree    -0.162       -0.22      +0.035      not run   --      n/r           ring-2
groute-37   global route  n/r          n/r        n/r         73,399    --      n/r           ring-2
place-33    placement     -2.357       -465.30    +0.160      not run   --      574,216       ring-2
cts-24      clock tree    -0.033       -0.03      +0.044      not run   --      n/r           ring-2
groute-39   global route  n/r          n/r        n/r         71,059    --      n/r           ring-2
place-34    placement     -2.325       -127.49    +0.154      not run   --      578,123       ring-2
cts-25      clock tree    -0.032       -0.04      +0.050      not run   --      n/r           ring-2
groute-40   global route  n/r          n/r        n/r         59,834    --      n/r           ring-2
place-35    placement     -2.234       -104.09    +0.159      not run   --      580,688       ring-2
cts-26      clock tree    +0.022       0          +0.053      not run   --      n/r           ring-2
groute-41   global route  n/r          n/r        n/r         44,101    --      n/r           ring-2
place-36    placement     -2.981       -144.92    +0.161      not run   --      577,489       ring-2
cts-27      clock tree    -0.013       -0.02      +0.054      not run   --      n/r           ring-2
groute-42   global route  n/r          n/r        n/r         146,509   --      n/r           ring-2
place-37    placement     -3.688       -276.37    +0.160      not run   --      587,437       ring-2
cts-28      clock tree    -0.359       -1.73      +0.039      not run   --      n/r           ring-2
groute-43   global route  n/r          n/r        n/r         263,990   --      n/r           ring-2
groute-44   global route  n/r          n/r        n/r         71,059    --      n/r           route-5
groute-45   global route  n/r          n/r        n/r         71,059    --      n/r           route-5
route-4     detailed      n/r          n/r        n/r         71,059    (j)     n/r           route-5
place-38    placement     -2.357       -465.30    +0.160      not run   --      574,216       route-5
cts-29      clock tree    -0.033       -0.03      +0.044      not run   --      n/r           route-5
groute-46   global route  -10.519 (k)  -936.32    -1.635      71,059    --      n/r           route-5
route-5     sign-off      -14.113      -1,616     -0.423      71,059    73,872  584,921       route-5
eco-1       ECO           n/r          n/r        n/r         --        (l)     n/r           eco-1
eco-2       ECO           n/r          n/r        n/r         --        (l)     n/r           eco-1
eco-3       sign-off      -14.113      -1,616     -0.423      --        73,872  584,984       eco-1
place-39    placement     -15.851      -3,576     +0.156      not run   --      469,600       synthesis-width
place-40    placement     -15.946      -3,588     +0.162      not run   --      518,196       synthesis-width
place-41    placement     -13.666      -3,167     +0.112      not run   --      465,224       synthesis-width
place-42    placement     -14.742      -3,284     +0.143      not run   --      463,901       synthesis-width
place-43    placement     -8.311       -1,028     +0.157      not run   --      480,642       synthesis-width
place-44    placement     -10.731      -1,979     +0.146      not run   --      503,226       synthesis-width
place-45    placement     -8.189       -971.22    +0.147      not run   --      587,113       synthesis-width
place-46    placement     -6.437       -1,069     +0.155      not run   --      616,402       synthesis-width
place-47    placement     -13.123      -4,714     +0.135      not run   --      509,085       synthesis-width
place-48    placement     -10.833      -2,650     +0.149      not run   --      489,293       synthesis-width
place-49    placement     -12.668      -4,836     +0.139      not run   --      504,988       synthesis-width
place-50    placement     -6.071       -393.06    +0.152      not run   --      503,012       synthesis-width
place-51    placement     -3.882       -275.49    +0.153      not run   --      601,609       synthesis-width
cts-30      clock tree    -9.125       -2,491     +0.040      not run   --      n/r           middle-row-1
groute-47   global route  n/r          n/r        n/r         (m)       --      n/r           middle-row-1
place-52    placement     -16.028      -3,670     +0.166      not run   --      466,354       middle-row-1
cts-31      clock tree    -8.975       -2,373     +0.043      not run   --      n/r           middle-row-1
groute-48   global route  n/r          n/r        n/r         (m)       --      n/r           middle-row-1
place-54    placement     n/r          n/r        n/r         not run   --      n/r           middle-row-1
cts-32      clock tree    -0.296       -1.47      +0.042      not run   --      531,448       middle-row-1
groute-49   global route  n/r          n/r        n/r         262,933   --      n/r           middle-row-1
groute-51   global route  n/r          n/r        n/r         121,991   --      n/r           middle-row-1
groute-52   global route  n/r          n/r        n/r         142,336   --      n/r           middle-row-1
place-53    placement     -6.099       -472.57    +0.147      not run   --      503,485       middle-row-1
cts-33      clock tree    -0.935       -5.31      +0.043      not run   --      n/r           middle-row-1
groute-50   global route  n/r          n/r        n/r         281,422   --      n/r           middle-row-1
place-55    placement     -4.135       -316.87    +0.137      not run   --      503,479       middle-row-1
cts-34      clock tree    -0.159       -0.39      +0.037      not run   --      n/r           middle-row-1
groute-53   global route  n/r          n/r        n/r         263,723   --      n/r           middle-row-1
place-56    placement     -4.642       -361.58    +0.134      not run   --      506,004       middle-row-1
cts-35      clock tree    -0.365       -2.13      +0.044      not run   --      n/r           middle-row-1
groute-54   global route  n/r          n/r        n/r         226,190   --      n/r           middle-row-1
place-57    placement     -4.091       -329.16    +0.133      not run   --      516,034       middle-row-1
cts-36      clock tree    -0.103       -0.75      +0.039      not run   --      n/r           middle-row-1
groute-55   global route  n/r          n/r        n/r         189,275   --      n/r           middle-row-1
groute-56   global route  n/r          n/r        n/r         48,472    --      n/r           middle-row-2
groute-57   global route  n/r          n/r        n/r         102,975   --      n/r           middle-row-2
groute-58   global route  n/r          n/r        n/r         65,828    --      n/r           middle-row-2
place-58    placement     -5.662       -653.86    +0.154      not run   --      501,490       middle-row-2
cts-37      clock tree    -0.193       -0.75      +0.040      not run   --      n/r           middle-row-2
groute-59   global route  n/r          n/r        n/r         120,954   --      n/r           middle-row-2
place-59    placement     n/r          n/r        n/r         not run   --      n/r           middle-row-2
place-60    placement     -3.791       -614.40    +0.153      not run   --      490,210       middle-row-2
cts-38      clock tree    -0.062       -0.08      +0.036      not run   --      n/r           middle-row-2
groute-60   global route  n/r          n/r        n/r         44,070    --      n/r           middle-row-2
groute-61   global route  n/r          n/r        n/r         101,226   --      n/r           middle-row-2
groute-62   global route  n/r          n/r        n/r         289,979   --      n/r           middle-row-2
place-61    placement     -4.284       -1,070.74  +0.157      not run   --      502,349       middle-row-2
place-62    placement     n/r          n/r        n/r         not run   --      n/r           middle-row-2
place-63    placement     -5.361       -329.95    +0.155      not run   --      501,791       middle-row-2
cts-39      clock tree    -0.172       -0.80      +0.039      not run   --      n/r           middle-row-2
groute-63   global route  n/r          n/r        n/r         70,763    --      n/r           middle-row-2
place-64    placement     n/r          n/r        n/r         not run   --      n/r           middle-row-2
place-65    placement     -4.310       -236.01    +0.155      not run   --      489,293       middle-row-2
cts-40      clock tree    -0.030       -0.05      +0.049      not run   --      n/r           middle-row-2
groute-64   global route  n/r          n/r        n/r         26,938    --      n/r           middle-row-2
place-66    placement     -5.444       -304.61    +0.163      not run   --      497,124       middle-row-2
cts-41      clock tree    -0.019       -0.04      +0.042      not run   --      n/r           middle-row-2
groute-65   global route  n/r          n/r        n/r         49,806    --      n/r           middle-row-2
place-67    placement     -4.164       -251.24    +0.155      not run   --      490,359       middle-row-2
cts-42      clock tree    -0.170       -0.23      +0.029      not run   --      n/r           middle-row-2
groute-66   global route  n/r          n/r        n/r         47,888    --      n/r           middle-row-2
place-68    placement     -4.445       -332.53    +0.155      not run   --      491,299       middle-row-2
cts-43      clock tree    -0.206       -0.53      +0.052      not run   --      n/r           middle-row-2
groute-67   global route  n/r          n/r        n/r         47,817    --      n/r           middle-row-2
place-69    placement     -4.164       -251.24    +0.155      not run   --      490,359       middle-row-2
place-70    placement     -4.180       -454.63    +0.154      not run   --      493,686       middle-row-2
cts-44      clock tree    -0.104       -0.21      +0.036      not run   --      n/r           middle-row-2
groute-68   global route  n/r          n/r        n/r         98,033    --      n/r           middle-row-2
place-71    placement     -4.310       -236.01    +0.155      not run   --      489,293       middle-row-2
cts-45      clock tree    -0.030       -0.05      +0.049      not run   --      n/r           middle-row-2
groute-69   global route  n/r          n/r        n/r         26,938    --      n/r           middle-row-2
groute-70   global route  n/r          n/r        n/r         246,381   --      n/r           middle-row-2
place-72    placement     -4.124       -218.50    +0.154      not run   --      489,314       middle-row-2
cts-46      clock tree    -0.250       -0.70      +0.038      not run   --      n/r           middle-row-2
groute-71   global route  n/r          n/r        n/r         8,533     --      n/r           middle-row-2
place-73    placement     -3.742       -217.21    +0.133      not run   --      487,371       middle-row-2
cts-47      clock tree    -0.207       -0.64      +0.035      not run   --      n/r           middle-row-2
groute-72   global route  n/r          n/r        n/r         7,134     --      n/r           middle-row-2
place-74    placement     -4.198       -358.74    +0.156      not run   --      487,324       middle-row-2
cts-48      clock tree    -0.073       -0.09      +0.048      not run   --      n/r           middle-row-2
groute-73   global route  n/r          n/r        n/r         2,311     --      n/r           middle-row-2
groute-75   global route  n/r          n/r        n/r         210,522   --      n/r           middle-row-2
place-75    placement     -3.706       -357.69    +0.139      not run   --      487,884       middle-row-2
cts-49      clock tree    -0.136       -0.28      +0.041      not run   --      n/r           middle-row-2
groute-74   global route  n/r          n/r        n/r         6,364     --      n/r           middle-row-2
place-76    placement     -3.466       -423.51    +0.155      not run   --      487,508       middle-row-2
cts-50      clock tree    -0.045       -0.15      +0.043      not run   --      n/r           middle-row-2
groute-76   global route  n/r          n/r        n/r         5,120     --      n/r           middle-row-2
place-77    placement     -3.396       -189.85    +0.155      not run   --      489,150       middle-row-2
cts-51      clock tree    -0.072       -0.11      +0.038      not run   --      n/r           middle-row-2
groute-77   global route  n/r          n/r        n/r         3,231     --      n/r           middle-row-2
groute-78   global route  n/r          n/r        n/r         724       --      n/r           middle-row-2
groute-79   global route  n/r          n/r        n/r         707       --      n/r           middle-row-2
groute-80   global route  n/r          n/r        n/r         35,730    --      n/r           route-6
groute-81   global route  n/r          n/r        n/r         10,491    --      n/r           route-6
groute-82   global route  n/r          n/r        n/r         19,130    --      n/r           route-6
groute-83   global route  n/r          n/r        n/r         18,454    --      n/r           route-6
groute-84   global route  n/r          n/r        n/r         179       --      n/r           route-6
groute-85   global route  n/r          n/r        n/r         579       --      n/r           route-6
groute-86   global route  n/r          n/r        n/r         926       --      n/r           route-6
groute-87   global route  n/r          n/r        n/r         205       --      n/r           route-6
groute-88   global route  n/r          n/r        n/r         201       --      n/r           route-6
groute-89   global route  n/r          n/r        n/r         160       --      n/r           route-6
groute-90   global route  n/r          n/r        n/r         (q)       --      n/r           route-6
groute-91   global route  n/r          n/r        n/r         (q)       --      n/r           route-6
groute-92   global route  n/r          n/r        n/r         (q)       --      n/r           route-6
groute-93   global route  n/r          n/r        n/r         175       --      n/r           route-6
route-6     detailed      n/r          n/r        n/r         --        (n)     n/r           route-6
place-78    placement     -3.458       -395.24    +0.155      not run   --      487,505       route-6
cts-52      clock tree    -0.006       -0.01      +0.038      not run   --      n/r           route-6
groute-94   global route  n/r          n/r        n/r         102       --      n/r           route-6
groute-95   global route  -6.800 (r)   -194.58    -0.435 (o)  111       --      n/r           route-6
route-7     detailed      n/r          n/r        n/r         --        (p)     n/r           route-6
place-79    placement     -3.462       -533.34    +0.156      not run   --      489,072       route-6
cts-53      clock tree    -0.017       -0.03      +0.036      not run   --      n/r           route-6
groute-96   global route  n/r          n/r        n/r         128       --      n/r           route-6
place-80    placement     -3.669       -634.52    +0.154      not run   --      488,054       route-6
cts-54      clock tree    -0.000       -0.00      +0.033      not run   --      n/r           route-6
groute-97   global route  n/r          n/r        n/r         152       --      n/r           route-6
groute-98   global route  n/r          n/r        n/r         1,584     --      n/r           route-6
groute-99   global route  n/r          n/r        n/r         442       --      n/r           route-6
place-81    placement     -3.955       -245.75    +0.165      not run   --      492,003       route-6
cts-55      clock tree    -0.134       -0.18      +0.042      not run   --      n/r           route-6
groute-100  global route  n/r          n/r        n/r         586       --      n/r           route-6
place-82    placement     -3.579       -176.22    +0.155      not run   --      488,615       route-8
cts-56      clock tree    -0.238       -0.81      +0.047      not run   --      n/r           route-8
groute-101  global route  n/r          n/r        n/r         161       --      n/r           route-8
place-83    placement     -0.950       -48.56     +0.155      not run   --      486,784       route-8
cts-57      clock tree    -0.183       -0.74      +0.049      not run   --      n/r           route-8
groute-102  global route  -2.807 (u)   -309.89    -0.179 (u)  64        --      n/r           route-8
place-84    placement     -1.691       -261.32    +0.155      not run   --      487,883       route-8
cts-58      clock tree    +0.057       0          +0.052      not run   --      n/r           route-8
groute-103  global route  -1.725 (u)   -136.68    -0.039 (u)  0         --      n/r           route-8
groute-104  global route  -64.010 (u)  -1,907.23  -0.053 (u)  0 (s)     --      n/r           route-8
place-85    placement     -0.950       -48.56     +0.155      not run   --      486,784       route-8
cts-59      clock tree    -0.183       -0.74      +0.049      not run   --      n/r           route-8
groute-105  global route  -2.807 (u)   -309.89    -0.179 (u)  64        --      n/r           route-8
route-8     detailed      n/r          n/r        n/r         --        (t)     n/r           route-8
groute-106  global route  -1.725 (u)   -136.68    -0.039 (u)  0         --      n/r           route-8
route-9     detailed      n/r          n/r        n/r         --        (t)     n/r           route-8
place-86    placement     -1.691       -261.32    +0.155      not run   --      487,883       route-8
cts-60      clock tree    +0.057       0          +0.052      not run   --      n/r           route-8
groute-107  global route  -1.725 (u)   -136.68    -0.039 (u)  0         --      n/r           route-8
route-10    detailed      n/r          n/r        n/r         --        (t)     n/r           route-8
route-11    detailed      n/r          n/r        n/r         --        (t)     n/r           route-8
route-12    detailed      n/r          n/r        n/r         --        (t)     n/r           route-8
route-13    detailed      n/r          n/r        n/r         --        (t)     n/r           route-8
place-87    placement     -1.167       -24.77     +0.156      not run   --      487,312       route-14
cts-61      clock tree    +0.041       0          +0.044      not run   --      n/r           route-14
groute-108  global route  -1.701 (u)   -128.95    -0.407 (u)  0         --      n/r           route-14
route-14    detailed      n/r          n/r        n/r         --        (t)     n/r           route-14
place-88    placement     -1.167       -24.77     +0.156      not run   --      487,312       route-14
cts-62      clock tree    +0.041       0          +0.044      not run   --      n/r           route-14
groute-109  global route  -1.701 (u)   -128.95    -0.407 (u)  0         --      n/r           route-14
route-15    detailed      n/r          n/r        n/r         --        (t)     n/r           route-14
place-89    placement     -1.327       -36.78     +0.156      not run   --      487,579       route-14
cts-63      clock tree    +0.024       0          +0.048      not run   --      n/r           route-14
groute-110  global route  -1.673 (u)   -173.54    -0.047 (u)  0         --      n/r           route-14
route-16    detailed      n/r          n/r        n/r         --        (t)     n/r           route-14
place-90    placement     -1.327       -36.78     +0.156      not run   --      487,579       route-14
cts-64      clock tree    +0.024       0          +0.048      not run   --      n/r           route-14
groute-111  global route  -1.673 (u)   -173.54    -0.047 (u)  0         --      n/r           route-14
route-17    detailed      n/r          n/r        n/r         --        (t)     n/r           route-14
place-91    placement     -1.327       -36.78     +0.156      not run   --      487,579       route-14
cts-65      clock tree    +0.024       0          +0.048      not run   --      n/r           route-14
groute-112  global route  -1.673 (u)   -173.54    -0.047 (u)  0         --      n/r           route-14
route-18    detailed      n/r          n/r        n/r         --        (t)     n/r           route-14
place-92    placement     -1.517       -36.05     +0.156      not run   --      486,754       route-14
cts-66      clock tree    -0.182       -0.32      +0.045      not run   --      n/r           route-14
groute-113  global route  -3.836 (u)   -303.83    -0.398 (u)  0         --      n/r           route-14
route-19    detailed      n/r          n/r        n/r         --        (t)     n/r           route-14
place-93    placement     -1.461       -51.17     +0.154      not run   --      487,772       route-14
cts-67      clock tree    +0.037       0          +0.036      not run   --      n/r           route-14
groute-114  global route  -2.128 (u)   -138.76    -0.352 (u)  0         --      n/r           route-14
route-20    detailed      n/r          n/r        n/r         --        (t)     n/r           route-14
route-21    detailed      n/r          n/r        n/r         --        (t)     n/r           route-21
place-94    placement     -1.461       -51.17     +0.154      not run   --      487,772       route-21
cts-68      clock tree    +0.037       0          +0.036      not run   --      n/r           route-21
groute-115  global route  -1.735 (u)   -139.62    -0.436 (u)  0         --      n/r           route-21
route-22    detailed      n/r          n/r        n/r         --        (t)     n/r           route-21
route-24    detailed      n/r          n/r        n/r         --        (t)     n/r           route-21
place-95    placement     -1.461       -51.17     +0.154      not run   --      487,772       route-21
cts-69      clock tree    +0.037       0          +0.036      not run   --      n/r           route-21
groute-116  global route  -1.735 (u)   -139.62    -0.436 (u)  0         --      n/r           route-21
route-23    sign-off      -2.371       -137.4     -0.302      0         4       501,959       route-21
eco-4       sign-off      -2.375       -137.9     -0.303      --        4       502,021       route-21
place-96    placement     -2.579       n/r        n/r         not run   --      n/r           closure-1
place-98    placement     -1.437       -68.30     +0.154      not run   --      485,579       closure-1
cts-70      clock tree    n/r          n/r        n/r         not run   --      n/r           closure-1
cts-71      clock tree    +0.026       n/r        +0.038      not run   --      n/r           closure-1
groute-117  global route  -2.342 (u)   n/r        -0.233 (u)  n/r       --      n/r           closure-1
cts-72      clock tree    n/r          n/r        n/r         not run   --      n/r           closure-1
groute-118  global route  n/r          n/r        n/r         n/r       --      n/r           closure-1
cts-74      clock tree    n/r          n/r        n/r         not run   --      n/r           closure-1
groute-120  global route  n/r          n/r        n/r         n/r       --      n/r           closure-1
cts-73      clock tree    -0.069       n/r        n/r         not run   --      n/r           closure-1
groute-119  global route  -1.764 (u)   -103.2     -0.005 (u)  n/r       --      n/r           closure-1
groute-127  global route  -1.166 (u)   -12.1      n/r         n/r       --      n/r           closure-1
groute-129  global route  -0.678 (u)   n/r        n/r         n/r       --      n/r           closure-1
groute-130  global route  n/r          n/r        -0.419 (u)  n/r       --      n/r           closure-1
groute-131  global route  -0.112 (u)   -0.11      +0.050 (u)  n/r       --      n/r           closure-1
route-34    detailed      n/r          n/r        n/r         --        (t)     n/r           closure-1
route-36    detailed      n/r          n/r        n/r         --        (t)     n/r           closure-1
place-99    placement     -1.437       -68.30     +0.154      not run   --      485,579       closure-1
cts-75      clock tree    +0.007       0          +0.047      not run   --      n/r           closure-1
groute-141  global route  -1.328 (u)   -35.64     +0.052 (u)  6         --      n/r           closure-1
groute-142  global route  -0.793 (u)   -19.02     +0.051 (u)  5         --      n/r           closure-1
route-37    sign-off      -2.571       -107.8     +0.152      6         10      506,885       closure-1
fix-3       sign-off      -0.957       -20.46     +0.045      --        14      n/r           closure-2
place-100   placement     -1.062       -74.28     +0.150      not run   --      489,655       closure-2
cts-76      clock tree    +0.002       0          +0.035      not run   --      n/r           closure-2
groute-143  global route  n/r          n/r        n/r         (v)       --      n/r           closure-2
groute-144  global route  n/r          n/r        n/r         1,479     --      n/r           closure-2
place-101   placement     -1.741       -174.5     +0.150      not run   --      494,227       closure-2
cts-77      clock tree    +0.009       0          +0.036      not run   --      n/r           closure-2
place-102   placement     -0.976       -92.26     +0.149      not run   --      489,960       closure-2
cts-78      clock tree    -0.078       n/r        -0.011      not run   --      n/r           closure-2
groute-145  global route  n/r          n/r        n/r         (w)       --      n/r           closure-2
==========  ============  ===========  =========  ==========  ========  ======  ============  ===================

(a) after ``repair_design`` on the synthesized netlist, with zero wire length.
(b) the scan enable, timed against the sample port's budget by the flow's
    constraints before they gave the static scan controls a whole period.
(c) hold endpoints left open when hold repair stopped (RSZ-3009).
(d) the scan enable's path through its buffer chain and a passage, timed
    against a whole period.
(e) the static scan enable's buffer chain, which sign-off holds constant
    in each mode.
(f) paths from ``scan_en`` to scan-enable pins, free in the flow and
    constant in sign-off.
(g) trial routes without the router's summary: 32,969 and 27,679 of
    two-dimensional overflow summed over the congestion report's tiles,
    against 71,613 for ``groute-19``.
(h) the router's second engine (``-use_cugr``): 68,670 nets over capacity
    in its own count.
(i) stopped in the first iteration at 150,529 violations.
(j) 422,706 violations by the router's count after its first iteration,
    where it now stops.
(k) global-route parasitics; the recovery path from the core reset
    synchronizer detours round full tiles.
(l) 377,467 (``eco-1``) and 377,457 (``eco-2``) by the router's count.
(m) stopped after 80 minutes and eleven restarts of the router's
    iterations, with no figure.
(n) lost with its machine in the third iteration: 65,154 violations
    after the first and 48,164 after the second, by the router's count.
(o) read again with the port budgets that follow the tree, as the
    groute stage now reads them; the stage's own report read the SDC
    without them and gave -1.836 ns at an input port. The worst is a
    scan shift path.
(p) see ``runs/route-6.rst``.
(q) the same overflow as ``groute-84`` (179) or ``groute-89`` (160), whose
    derating each took; which origin went with which was not kept.
(r) global-route parasitics; a two-pin net detours through the north
    channel's full tiles (``runs/route-6.rst``).
(s) the first global route had no overflow; the antenna repair's later
    rounds left congestion in their incremental reroutes, whose total the
    router did not report.
(t) router violations per iteration in the run's record.
(u) global-route parasitics, propagated clocks, at ss (setup) and ff
    (hold).
(v) stopped after 60 iterations and two more rounds of 60, each after
    the router dropped a clock net's non-default rule (GRT-0273).
(w) five iterations in a GUI session for the tile map; 3,395 interior
    tiles at 100 to 120% of capacity and 570 over SRAMs.

``place-1`` is the first placement of the full netlist (RTL of 24 December
before the interrupt fix), followed by a global-route estimate.
``place-2`` is ``make flow`` from a clean checkout on the RTL of its commit.
``groute-1`` is ``place-2`` routed globally by ``flow/groute.tcl``;
``groute-2`` to ``groute-5`` are trial placements of the same netlist
whose scripts were not adopted (n/r: not recorded). ``groute-6`` onwards
use ``flow/crossings.tcl``; ``place-3`` (lower-channel share 0.57, scan
stitched) and its tree ``cts-1`` are the current flow but for the second
crossing pass, which ``place-4`` and ``cts-2`` add. ``place-5`` to
``groute-11`` give both channels the same height and settle repair's cells
off the middle row, and ``place-6`` to ``groute-12`` add the RTL that reads
the spectrum copy on bank port 0; ``place-6`` is the flow of its commit, run at seven threads.
After the tree the figures are read with propagated clocks. ``route-1`` is
``groute-12`` routed in detail, filled and streamed; its slack is the
sign-off command's on extracted parasitics, hold at ff_n40C_1v95 in the
func mode, and its DRC count is the kit deck's. ``groute-13`` and
``groute-14`` route the tree of ``cts-4`` again with lower derating.
``place-7`` to ``place-11`` and ``place-13`` are trials at six to eight threads on the same
netlist; ``place-10`` to ``groute-16`` are the flow of commit "Global route
derated for the middle-row passages". ``place-12`` to ``route-2`` are
``make signoff`` from a clean checkout (``runs/route-2.rst``).

``place-14`` onwards are the second floorplan, the SRAM ring. ``place-14``
(banks' island at 58% of the free height) and ``place-15`` (centred) kept
the timing-driven placer's buffers; ``place-16`` and ``place-17`` repeat
them without. ``place-16`` to ``groute-19`` are ``make groute`` from a clean
checkout; ``groute-20`` and ``groute-21`` route the tree of ``cts-9`` again
with lower derating. ``place-18`` to ``groute-25`` add routability-driven
placement, with the banks' island at 58%, 50% and 35% of the free height,
``place-21`` to ``groute-26`` cut the corner fence down, and ``place-22``
to ``groute-27`` cut the rows 10 um from the SRAMs, with scripts that were
not adopted.
The other runs of the ring are trials at four to seven threads
(``runs/ring-1.rst``).

``place-38`` to ``route-5`` and ``eco-3`` are ``make signoff`` in a clean
checkout (``runs/route-5.rst``, ``runs/eco-1.rst``); their slack, hold
(at ff_n40C_1v95) and DRC count are the sign-off command's, on extracted
parasitics, and TNS is the sum of the setup misses at ss. ``groute-44``,
``groute-45`` and ``route-4`` are trials of the antenna repair and the
detailed route on ``cts-24``'s database at six to eight threads, and
``eco-1`` and ``eco-2`` ECO trials on ``route-4``.

``place-39`` onwards are the third floorplan, SRAM rows with two channels,
at four threads or fewer. ``place-39`` to ``place-51`` are the mapping
trials, each on its own outline in the row arrangement
(``runs/synthesis-width.rst``); ``place-39`` to ``place-46`` on the RTL of
commit 7c4f1d0 and the rest on that of commit 961d851. ``place-52`` is the
stock script's netlist in the turned arrangement, and ``place-54`` a
channel partition on it that was not kept. ``place-50`` (row) and
``place-53`` (turned) carry the chosen netlist through the tree to the
trial global routes ``groute-49`` and ``groute-50``, which ran without the
clock nets' non-default rule; ``groute-51`` and ``groute-52`` route
``cts-32`` with lower derating. ``place-55`` to ``groute-53`` are the
chosen netlist on the floorplan with no rows in the passages and the
SRAMs obstructed, and ``place-56`` to ``groute-55`` the same at 40% and
34% utilization (``runs/middle-row-1.rst``).

``groute-56`` to ``groute-79`` are trial global routes at the sky130hd
platform's derating of 0.2 and placements of the turned arrangement
(``runs/middle-row-2.rst``), at four to seven threads. ``groute-56`` to
``groute-58`` route ``cts-34`` and ``cts-33`` again, ``groute-61`` and
``groute-62`` route ``cts-38`` at 0.3 and 0.5, ``groute-70`` routes
``cts-45`` and ``groute-75`` routes ``cts-48`` at 0.5, and ``groute-78``
and ``groute-79`` route ``cts-48`` at 0.2 with up to 60 and 150 extra
iterations of the router. ``place-59`` (the row arrangement with a fenced corner)
stopped in the placement check with a range error, ``place-62`` was
stopped, ``place-64`` stopped with signal 11 in the detailed placer, and
``place-61`` and ``place-69`` were not carried on.


``groute-80`` to ``route-7`` choose the global route's derating and run
the first detailed routes of the turned arrangement
(``runs/route-6.rst``). ``groute-80`` to ``groute-92`` are trial global
routes of ``cts-48`` at other deratings and grid origins, without the
clock nets' rule, and ``groute-93`` and ``route-6`` the groute and route
stages on it. ``place-78`` to ``route-7`` are ``make route`` of the flow
with the SRAMs' top edges 0.6 um above a tile line, at eight threads, and
``groute-94`` routes ``cts-52`` as the trials do. ``place-79`` to
``groute-100`` are trial placements from that flow at four to six
threads, and ``groute-98`` and ``groute-99`` route ``cts-52`` with more
room on met1.

``place-82`` to ``route-13`` spread the sine tables, keep the placer's
buffers, move grid3's top edge onto the tiles and run detailed routes
that come down to about 250 violations (``runs/route-8.rst``), all at
eight threads but ``route-11`` and ``route-13`` (seven). ``place-82`` to ``groute-101`` and ``place-84`` to
``groute-104`` and ``route-9`` are ``make`` of the working tree in build
folders of their own, and ``place-83`` to ``groute-102`` the same from a
copy of it; ``groute-104`` is a trial of the antenna repair that was not
kept, and ``groute-106`` runs ``groute-103``'s stage again without it.
``place-85`` to ``route-8`` and ``place-86`` to ``route-10`` are ``make
signoff`` in clean checkouts of commits 3ede849 and a14e45f, and repeat
``place-83`` to ``groute-102`` and ``place-84`` to ``groute-103`` to the
last digit. ``route-11`` and ``route-12`` are trial detailed routes of
``groute-106``'s database with obstructions along the turned SRAMs' pin
edges, and ``route-13`` the flow's detailed route of that database
stopped after seven iterations, so that its database could be read.

``place-87`` to ``route-20`` place the turned SRAMs so that a met4 track
runs inside their pin edges (``runs/route-14.rst``), all at eight
threads: 0.08 um in ``place-87`` and ``place-88``, 0.03 um in
``place-89`` to ``place-91`` (``place-91`` with met4 obstructions between
the pins, not kept), 0.12 um in ``place-92`` and 0.10 um in ``place-93``.
``place-88`` and ``place-90`` are ``make signoff`` in clean checkouts of
commits 76313af and ea79e94. They repeat ``place-87`` and ``place-89`` to
``route-14`` and ``route-16`` to the last digit, and were stopped in their
detailed routes. ``place-93`` ran in a second checkout of the working
tree, and ``place-91``'s placement and tree equal ``place-89``'s.

``route-21`` to ``route-24`` straighten the wires into the turned SRAMs'
pins after the detailed route and cut the core grid's met4 straps back
from the banks (``runs/route-21.rst``). ``route-21`` is the route stage
of ``groute-114`` with a limit of 20 iterations. ``place-94`` to
``route-22`` are ``make signoff`` in a clean checkout of commit f9c8ba9,
stopped in its detailed route, and ``route-24`` the route stage of
``groute-115`` with an antenna repair after it, at seven threads, which
stopped with a segmentation fault. ``place-95`` to ``route-23`` and
``eco-4`` are ``make signoff`` in a clean checkout of commit 777b4a6; its
placement, tree and global route repeat ``place-94`` to ``groute-115``,
and its detailed route ``route-22`` and ``route-24`` as far as they ran,
to the last digit. Its placement figures equal ``place-93``'s. The
sign-off rows give the command's figures in the func mode on extracted
parasitics, and hold at ff.

``place-96`` to ``groute-142`` are the first round of closure on the
third floorplan (``runs/closure-1.rst``), from the RTL of commit 961d851.
``place-96`` and ``place-98`` are trial placements with the read
registers fixed before and moved after global placement, at two threads.
``cts-70`` to ``groute-120`` are trial trees and global routes of
``place-95``'s placement at four threads, and ``groute-125`` to
``groute-131`` trials of the groute stage's repair on ``cts-69``'s tree at
four threads (``groute-128`` stopped). ``route-25`` to ``route-36`` are
trials of a repair stage on ``route-23``'s routed database at four
threads, none of which ran to its end. ``place-99`` to ``route-37`` are
``make`` of the working tree at eight threads; ``groute-140`` stopped in
the antenna repair (ODB-0373), and ``groute-142`` is the groute stage of
commit 963c421 on ``cts-75``'s database.

``fix-3`` is the post-route repair stage of commit 71ec63f on
``route-37``'s database at four threads (``runs/closure-2.rst``), its
finish stage and the command's layout checks;
``fix-1``, ``fix-2`` and ``fix-4`` stopped or were dropped. ``place-100``
to ``groute-143`` are ``make`` of commit d463b22, the RTL of commit
cd5182a, at eight threads. ``groute-144`` is its groute stage with five
congestion iterations, stopped in the incremental route of its first
balancing round. ``place-101`` and ``cts-77`` are a trial that removes the
placer's buffers from the SRAM data-out nets instead of keeping those
nets from it, and ``place-102`` and ``cts-78`` a trial at five threads
that gives the north channel 57% of the height between the rows.
``groute-145`` is the tile map of ``cts-76``.
