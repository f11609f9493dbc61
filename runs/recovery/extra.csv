# figure,9 taps 1.3,9 taps 1.4,13 taps 1.3,13 taps 1.4 (tree stage logs and sign-off runs release_1_3 and release_1_4_record)
tree builder latency (ps),371.7 - 411.9,367.7 - 398.0,404.4 - 419.4,381.0 - 407.6
tree builder clock wire (um),"47,596","39,286","49,808","39,332"
hold endpoints failing at FF before repair,"8,878 (record)",760,n/a,826
hold endpoints under the 10 ps margin in the tree stage,"8,926","2,245","10,362","2,280"
"setup slack at SS, sign-off (ps)",+17.6,+23.3,+23.7,+24.7
"hold slack at FF, sign-off (ps)",+9.2,+12.4,+9.2,+13.3
sign-off workload power (mW; estimate),85.0,85.5,95.7,95.5
full-load standard-cell power at TT (mW),35.70,36.25,46.67,46.50
of it clock network (mW),8.04,9.25,10.38,11.21
idle standard-cell power at TT (mW),2.50,2.62,2.90,2.95
