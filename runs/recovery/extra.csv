# figure,9 taps 1.3,9 taps 1.4,9 taps 1.4.1,13 taps 1.3,13 taps 1.4,13 taps 1.4.1 (tree stage logs and sign-off runs release_1_3, release_1_4_record_2 and release_1_4_1_record)
tree builder latency (ps),371.7 - 411.9,363.9 - 394.0,308.4 - 332.2,404.4 - 419.4,396.3 - 422.5,310.7 - 342.6
tree builder clock wire (um),"47,596","36,851","36,961","49,808","39,016","37,628"
hold endpoints failing at FF before repair,"8,878 (record)",442,403,n/a,"1,038",74
hold endpoints under the 10 ps margin in the tree stage,"8,926","1,901","1,583","10,362","2,592","1,350"
"setup slack at SS, sign-off (ps)",+17.6,+24.4,+32.1,+23.7,+20.7,+20.6
"hold slack at FF, sign-off (ps)",+9.2,+11.4,+13.4,+9.2,+13.8,+13.2
sign-off workload power (mW; estimate),85.0,84.5,84.4,95.7,94.4,93.5
full-load standard-cell power at TT (mW),35.70,35.22,35.09,46.67,45.33,44.36
of it clock network (mW),8.04,8.42,8.34,10.38,10.21,9.53
idle standard-cell power at TT (mW),2.50,2.58,2.48,2.90,2.96,2.75
