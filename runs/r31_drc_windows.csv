# Windows that the sign-off's DRC drew on the release 3.2 layout, by seed, written by scripts/drc_windows.py in run r31
seed,window,column,row,x1,y1,x2,y2
default,window0.gds,22,7,215.292,65.880,225.078,75.291
default,window1.gds,14,6,137.004,56.469,146.790,65.880
default,window2.gds,12,6,117.432,56.469,127.218,65.880
default,window3.gds,13,6,127.218,56.469,137.004,65.880
default,window4.gds,21,5,205.506,47.057,215.292,56.469
default,window5.gds,14,8,137.004,75.291,146.790,84.703
default,window6.gds,16,7,156.576,65.880,166.362,75.291
default,window7.gds,20,6,195.720,56.469,205.506,65.880
default,window8.gds,5,2,48.930,18.823,58.716,28.234
default,window9.gds,21,10,205.506,94.114,215.292,103.526
default,window10.gds,19,8,185.934,75.291,195.720,84.703
default,window11.gds,22,6,215.292,56.469,225.078,65.880
default,window12.gds,7,7,68.502,65.880,78.288,75.291
default,window13.gds,11,6,107.646,56.469,117.432,65.880
default,window14.gds,14,5,137.004,47.057,146.790,56.469
default,window15.gds,23,6,225.078,56.469,234.864,65.880
default,window16.gds,4,6,39.144,56.469,48.930,65.880
default,window17.gds,7,6,68.502,56.469,78.288,65.880
default,window18.gds,13,5,127.218,47.057,137.004,56.469
default,window19.gds,18,6,176.148,56.469,185.934,65.880
default,window20.gds,6,6,58.716,56.469,68.502,65.880
default,window21.gds,5,3,48.930,28.234,58.716,37.646
default,window22.gds,20,5,195.720,47.057,205.506,56.469
default,window23.gds,17,7,166.362,65.880,176.148,75.291
default,window24.gds,7,8,68.502,75.291,78.288,84.703
default,window25.gds,5,4,48.930,37.646,58.716,47.057
default,window26.gds,14,7,137.004,65.880,146.790,75.291
default,window27.gds,15,7,146.790,65.880,156.576,75.291
default,window28.gds,6,7,58.716,65.880,68.502,75.291
default,window29.gds,9,6,88.074,56.469,97.860,65.880
default,window30.gds,6,8,58.716,75.291,68.502,84.703
default,window31.gds,6,2,58.716,18.823,68.502,28.234
default,window32.gds,6,4,58.716,37.646,68.502,47.057
default,window33.gds,5,5,48.930,47.057,58.716,56.469
default,window34.gds,5,7,48.930,65.880,58.716,75.291
default,window35.gds,13,4,127.218,37.646,137.004,47.057
default,window36.gds,15,5,146.790,47.057,156.576,56.469
default,window37.gds,4,5,39.144,47.057,48.930,56.469
default,window38.gds,21,7,205.506,65.880,215.292,75.291
default,window39.gds,6,5,58.716,47.057,68.502,56.469
default,window40.gds,13,2,127.218,18.823,137.004,28.234
default,window41.gds,14,2,137.004,18.823,146.790,28.234
default,window42.gds,13,8,127.218,75.291,137.004,84.703
default,window43.gds,2,6,19.572,56.469,29.358,65.880
default,window44.gds,7,2,68.502,18.823,78.288,28.234
default,window45.gds,14,1,137.004,9.411,146.790,18.823
default,window46.gds,3,7,29.358,65.880,39.144,75.291
default,window47.gds,20,9,195.720,84.703,205.506,94.114
default,window48.gds,21,8,205.506,75.291,215.292,84.703
default,window49.gds,20,2,195.720,18.823,205.506,28.234
default,window50.gds,19,1,185.934,9.411,195.720,18.823
default,window51.gds,4,8,39.144,75.291,48.930,84.703
default,window52.gds,12,1,117.432,9.411,127.218,18.823
default,window53.gds,20,1,195.720,9.411,205.506,18.823
default,window54.gds,2,7,19.572,65.880,29.358,75.291
default,window55.gds,5,6,48.930,56.469,58.716,65.880
default,window56.gds,19,12,185.934,112.937,195.720,122.349
default,window57.gds,6,10,58.716,94.114,68.502,103.526
default,window58.gds,6,12,58.716,112.937,68.502,122.349
default,window59.gds,5,8,48.930,75.291,58.716,84.703
default,window60.gds,5,10,48.930,94.114,58.716,103.526
default,window61.gds,19,3,185.934,28.234,195.720,37.646
default,window62.gds,4,4,39.144,37.646,48.930,47.057
default,window63.gds,1,6,9.786,56.469,19.572,65.880
default,window64.gds,21,9,205.506,84.703,215.292,94.114
default,window65.gds,2,5,19.572,47.057,29.358,56.469
default,window66.gds,3,5,29.358,47.057,39.144,56.469
default,window67.gds,22,9,215.292,84.703,225.078,94.114
default,window68.gds,1,7,9.786,65.880,19.572,75.291
default,window69.gds,3,8,29.358,75.291,39.144,84.703
default,window70.gds,26,5,254.436,47.057,264.222,56.469
default,window71.gds,23,8,225.078,75.291,234.864,84.703
default,window72.gds,8,1,78.288,9.411,88.074,18.823
default,window73.gds,16,13,156.576,122.349,166.362,131.760
default,window74.gds,9,11,88.074,103.526,97.860,112.937
default,window75.gds,26,9,254.436,84.703,264.222,94.114
1,window0.gds,22,7,215.292,65.880,225.078,75.291
1,window1.gds,14,6,137.004,56.469,146.790,65.880
1,window2.gds,22,8,215.292,75.291,225.078,84.703
1,window3.gds,13,6,127.218,56.469,137.004,65.880
1,window4.gds,21,5,205.506,47.057,215.292,56.469
1,window5.gds,14,8,137.004,75.291,146.790,84.703
1,window6.gds,16,7,156.576,65.880,166.362,75.291
1,window7.gds,21,10,205.506,94.114,215.292,103.526
1,window8.gds,21,3,205.506,28.234,215.292,37.646
1,window9.gds,8,7,78.288,65.880,88.074,75.291
1,window10.gds,19,8,185.934,75.291,195.720,84.703
1,window11.gds,22,6,215.292,56.469,225.078,65.880
1,window12.gds,7,7,68.502,65.880,78.288,75.291
1,window13.gds,14,5,137.004,47.057,146.790,56.469
1,window14.gds,19,9,185.934,84.703,195.720,94.114
1,window15.gds,22,5,215.292,47.057,225.078,56.469
1,window16.gds,17,6,166.362,56.469,176.148,65.880
1,window17.gds,15,6,146.790,56.469,156.576,65.880
1,window18.gds,18,7,176.148,65.880,185.934,75.291
1,window19.gds,4,7,39.144,65.880,48.930,75.291
1,window20.gds,7,6,68.502,56.469,78.288,65.880
1,window21.gds,18,6,176.148,56.469,185.934,65.880
1,window22.gds,21,4,205.506,37.646,215.292,47.057
1,window23.gds,17,7,166.362,65.880,176.148,75.291
1,window24.gds,11,5,107.646,47.057,117.432,56.469
1,window25.gds,14,7,137.004,65.880,146.790,75.291
1,window26.gds,19,5,185.934,47.057,195.720,56.469
1,window27.gds,6,7,58.716,65.880,68.502,75.291
1,window28.gds,18,8,176.148,75.291,185.934,84.703
1,window29.gds,14,3,137.004,28.234,146.790,37.646
1,window30.gds,6,8,58.716,75.291,68.502,84.703
1,window31.gds,6,2,58.716,18.823,68.502,28.234
1,window32.gds,6,4,58.716,37.646,68.502,47.057
1,window33.gds,5,5,48.930,47.057,58.716,56.469
1,window34.gds,5,7,48.930,65.880,58.716,75.291
1,window35.gds,10,7,97.860,65.880,107.646,75.291
1,window36.gds,17,5,166.362,47.057,176.148,56.469
1,window37.gds,15,5,146.790,47.057,156.576,56.469
1,window38.gds,4,5,39.144,47.057,48.930,56.469
1,window39.gds,19,6,185.934,56.469,195.720,65.880
1,window40.gds,21,7,205.506,65.880,215.292,75.291
1,window41.gds,6,5,58.716,47.057,68.502,56.469
1,window42.gds,19,2,185.934,18.823,195.720,28.234
1,window43.gds,13,2,127.218,18.823,137.004,28.234
1,window44.gds,13,8,127.218,75.291,137.004,84.703
1,window45.gds,19,11,185.934,103.526,195.720,112.937
1,window46.gds,6,11,58.716,103.526,68.502,112.937
1,window47.gds,7,2,68.502,18.823,78.288,28.234
1,window48.gds,12,3,117.432,28.234,127.218,37.646
1,window49.gds,14,1,137.004,9.411,146.790,18.823
1,window50.gds,10,6,97.860,56.469,107.646,65.880
1,window51.gds,14,4,137.004,37.646,146.790,47.057
1,window52.gds,21,8,205.506,75.291,215.292,84.703
1,window53.gds,20,7,195.720,65.880,205.506,75.291
1,window54.gds,16,8,156.576,75.291,166.362,84.703
1,window55.gds,15,8,146.790,75.291,156.576,84.703
1,window56.gds,4,8,39.144,75.291,48.930,84.703
1,window57.gds,20,1,195.720,9.411,205.506,18.823
1,window58.gds,5,12,48.930,112.937,58.716,122.349
1,window59.gds,12,2,117.432,18.823,127.218,28.234
1,window60.gds,6,12,58.716,112.937,68.502,122.349
1,window61.gds,5,8,48.930,75.291,58.716,84.703
1,window62.gds,5,10,48.930,94.114,58.716,103.526
1,window63.gds,7,11,68.502,103.526,78.288,112.937
1,window64.gds,16,5,156.576,47.057,166.362,56.469
1,window65.gds,22,4,215.292,37.646,225.078,47.057
1,window66.gds,8,2,78.288,18.823,88.074,28.234
1,window67.gds,18,11,176.148,103.526,185.934,112.937
1,window68.gds,18,2,176.148,18.823,185.934,28.234
1,window69.gds,15,1,146.790,9.411,156.576,18.823
1,window70.gds,21,2,205.506,18.823,215.292,28.234
1,window71.gds,4,2,39.144,18.823,48.930,28.234
1,window72.gds,16,0,156.576,0.000,166.362,9.411
1,window73.gds,17,0,166.362,0.000,176.148,9.411
1,window74.gds,9,12,88.074,112.937,97.860,122.349
1,window75.gds,2,1,19.572,9.411,29.358,18.823
2,window0.gds,22,8,215.292,75.291,225.078,84.703
2,window1.gds,13,6,127.218,56.469,137.004,65.880
2,window2.gds,21,5,205.506,47.057,215.292,56.469
2,window3.gds,14,8,137.004,75.291,146.790,84.703
2,window4.gds,20,6,195.720,56.469,205.506,65.880
2,window5.gds,9,7,88.074,65.880,97.860,75.291
2,window6.gds,5,2,48.930,18.823,58.716,28.234
2,window7.gds,8,7,78.288,65.880,88.074,75.291
2,window8.gds,19,8,185.934,75.291,195.720,84.703
2,window9.gds,22,6,215.292,56.469,225.078,65.880
2,window10.gds,7,7,68.502,65.880,78.288,75.291
2,window11.gds,11,6,107.646,56.469,117.432,65.880
2,window12.gds,4,6,39.144,56.469,48.930,65.880
2,window13.gds,15,6,146.790,56.469,156.576,65.880
2,window14.gds,4,7,39.144,65.880,48.930,75.291
2,window15.gds,19,10,185.934,94.114,195.720,103.526
2,window16.gds,18,6,176.148,56.469,185.934,65.880
2,window17.gds,21,4,205.506,37.646,215.292,47.057
2,window18.gds,6,6,58.716,56.469,68.502,65.880
2,window19.gds,17,7,166.362,65.880,176.148,75.291
2,window20.gds,11,5,107.646,47.057,117.432,56.469
2,window21.gds,5,4,48.930,37.646,58.716,47.057
2,window22.gds,14,7,137.004,65.880,146.790,75.291
2,window23.gds,19,5,185.934,47.057,195.720,56.469
2,window24.gds,18,8,176.148,75.291,185.934,84.703
2,window25.gds,14,3,137.004,28.234,146.790,37.646
2,window26.gds,20,11,195.720,103.526,205.506,112.937
2,window27.gds,6,8,58.716,75.291,68.502,84.703
2,window28.gds,8,6,78.288,56.469,88.074,65.880
2,window29.gds,6,2,58.716,18.823,68.502,28.234
2,window30.gds,5,5,48.930,47.057,58.716,56.469
2,window31.gds,13,4,127.218,37.646,137.004,47.057
2,window32.gds,13,3,127.218,28.234,137.004,37.646
2,window33.gds,7,9,68.502,84.703,78.288,94.114
2,window34.gds,15,5,146.790,47.057,156.576,56.469
2,window35.gds,19,6,185.934,56.469,195.720,65.880
2,window36.gds,6,3,58.716,28.234,68.502,37.646
2,window37.gds,14,2,137.004,18.823,146.790,28.234
2,window38.gds,13,7,127.218,65.880,137.004,75.291
2,window39.gds,7,5,68.502,47.057,78.288,56.469
2,window40.gds,6,11,58.716,103.526,68.502,112.937
2,window41.gds,6,9,58.716,84.703,68.502,94.114
2,window42.gds,12,0,117.432,0.000,127.218,9.411
2,window43.gds,20,10,195.720,94.114,205.506,103.526
2,window44.gds,20,9,195.720,84.703,205.506,94.114
2,window45.gds,3,6,29.358,56.469,39.144,65.880
2,window46.gds,20,7,195.720,65.880,205.506,75.291
2,window47.gds,12,1,117.432,9.411,127.218,18.823
2,window48.gds,20,4,195.720,37.646,205.506,47.057
2,window49.gds,17,8,166.362,75.291,176.148,84.703
2,window50.gds,5,11,48.930,103.526,58.716,112.937
2,window51.gds,8,5,78.288,47.057,88.074,56.469
2,window52.gds,19,13,185.934,122.349,195.720,131.760
2,window53.gds,21,6,205.506,56.469,215.292,65.880
2,window54.gds,5,9,48.930,84.703,58.716,94.114
2,window55.gds,19,12,185.934,112.937,195.720,122.349
2,window56.gds,6,10,58.716,94.114,68.502,103.526
2,window57.gds,6,12,58.716,112.937,68.502,122.349
2,window58.gds,7,3,68.502,28.234,78.288,37.646
2,window59.gds,10,5,97.860,47.057,107.646,56.469
2,window60.gds,16,5,156.576,47.057,166.362,56.469
2,window61.gds,12,4,117.432,37.646,127.218,47.057
2,window62.gds,1,6,9.786,56.469,19.572,65.880
2,window63.gds,3,5,29.358,47.057,39.144,56.469
2,window64.gds,1,7,9.786,65.880,19.572,75.291
2,window65.gds,5,1,48.930,9.411,58.716,18.823
2,window66.gds,3,8,29.358,75.291,39.144,84.703
2,window67.gds,2,8,19.572,75.291,29.358,84.703
2,window68.gds,22,10,215.292,94.114,225.078,103.526
2,window69.gds,12,9,117.432,84.703,127.218,94.114
2,window70.gds,18,4,176.148,37.646,185.934,47.057
2,window71.gds,17,0,166.362,0.000,176.148,9.411
2,window72.gds,0,5,0.000,47.057,9.786,56.469
2,window73.gds,10,11,97.860,103.526,107.646,112.937
2,window74.gds,23,0,225.078,0.000,234.864,9.411
2,window75.gds,2,9,19.572,84.703,29.358,94.114
3,window0.gds,22,7,215.292,65.880,225.078,75.291
3,window1.gds,14,6,137.004,56.469,146.790,65.880
3,window2.gds,12,6,117.432,56.469,127.218,65.880
3,window3.gds,22,8,215.292,75.291,225.078,84.703
3,window4.gds,13,6,127.218,56.469,137.004,65.880
3,window5.gds,16,7,156.576,65.880,166.362,75.291
3,window6.gds,12,5,117.432,47.057,127.218,56.469
3,window7.gds,20,6,195.720,56.469,205.506,65.880
3,window8.gds,5,2,48.930,18.823,58.716,28.234
3,window9.gds,21,10,205.506,94.114,215.292,103.526
3,window10.gds,8,7,78.288,65.880,88.074,75.291
3,window11.gds,7,7,68.502,65.880,78.288,75.291
3,window12.gds,11,6,107.646,56.469,117.432,65.880
3,window13.gds,19,7,185.934,65.880,195.720,75.291
3,window14.gds,19,9,185.934,84.703,195.720,94.114
3,window15.gds,15,6,146.790,56.469,156.576,65.880
3,window16.gds,18,7,176.148,65.880,185.934,75.291
3,window17.gds,4,7,39.144,65.880,48.930,75.291
3,window18.gds,7,6,68.502,56.469,78.288,65.880
3,window19.gds,19,10,185.934,94.114,195.720,103.526
3,window20.gds,6,6,58.716,56.469,68.502,65.880
3,window21.gds,20,5,195.720,47.057,205.506,56.469
3,window22.gds,17,7,166.362,65.880,176.148,75.291
3,window23.gds,14,7,137.004,65.880,146.790,75.291
3,window24.gds,15,7,146.790,65.880,156.576,75.291
3,window25.gds,8,8,78.288,75.291,88.074,84.703
3,window26.gds,14,3,137.004,28.234,146.790,37.646
3,window27.gds,20,11,195.720,103.526,205.506,112.937
3,window28.gds,6,8,58.716,75.291,68.502,84.703
3,window29.gds,6,4,58.716,37.646,68.502,47.057
3,window30.gds,10,7,97.860,65.880,107.646,75.291
3,window31.gds,17,5,166.362,47.057,176.148,56.469
3,window32.gds,13,4,127.218,37.646,137.004,47.057
3,window33.gds,16,6,156.576,56.469,166.362,65.880
3,window34.gds,13,3,127.218,28.234,137.004,37.646
3,window35.gds,19,6,185.934,56.469,195.720,65.880
3,window36.gds,6,5,58.716,47.057,68.502,56.469
3,window37.gds,14,2,137.004,18.823,146.790,28.234
3,window38.gds,13,8,127.218,75.291,137.004,84.703
3,window39.gds,19,11,185.934,103.526,195.720,112.937
3,window40.gds,6,11,58.716,103.526,68.502,112.937
3,window41.gds,6,9,58.716,84.703,68.502,94.114
3,window42.gds,14,1,137.004,9.411,146.790,18.823
3,window43.gds,12,0,117.432,0.000,127.218,9.411
3,window44.gds,14,4,137.004,37.646,146.790,47.057
3,window45.gds,20,9,195.720,84.703,205.506,94.114
3,window46.gds,3,6,29.358,56.469,39.144,65.880
3,window47.gds,16,8,156.576,75.291,166.362,84.703
3,window48.gds,15,8,146.790,75.291,156.576,84.703
3,window49.gds,17,8,166.362,75.291,176.148,84.703
3,window50.gds,18,5,176.148,47.057,185.934,56.469
3,window51.gds,20,8,195.720,75.291,205.506,84.703
3,window52.gds,20,1,195.720,9.411,205.506,18.823
3,window53.gds,13,1,127.218,9.411,137.004,18.823
3,window54.gds,6,10,58.716,94.114,68.502,103.526
3,window55.gds,7,3,68.502,28.234,78.288,37.646
3,window56.gds,5,8,48.930,75.291,58.716,84.703
3,window57.gds,19,0,185.934,0.000,195.720,9.411
3,window58.gds,7,10,68.502,94.114,78.288,103.526
3,window59.gds,16,5,156.576,47.057,166.362,56.469
3,window60.gds,4,4,39.144,37.646,48.930,47.057
3,window61.gds,21,9,205.506,84.703,215.292,94.114
3,window62.gds,26,7,254.436,65.880,264.222,75.291
3,window63.gds,5,1,48.930,9.411,58.716,18.823
3,window64.gds,13,9,127.218,84.703,137.004,94.114
3,window65.gds,7,1,68.502,9.411,78.288,18.823
3,window66.gds,7,12,68.502,112.937,78.288,122.349
3,window67.gds,8,11,78.288,103.526,88.074,112.937
3,window68.gds,22,11,215.292,103.526,225.078,112.937
3,window69.gds,8,2,78.288,18.823,88.074,28.234
3,window70.gds,12,9,117.432,84.703,127.218,94.114
3,window71.gds,18,4,176.148,37.646,185.934,47.057
3,window72.gds,8,9,78.288,84.703,88.074,94.114
3,window73.gds,15,3,146.790,28.234,156.576,37.646
3,window74.gds,4,3,39.144,28.234,48.930,37.646
3,window75.gds,16,1,156.576,9.411,166.362,18.823
4,window0.gds,22,7,215.292,65.880,225.078,75.291
4,window1.gds,14,6,137.004,56.469,146.790,65.880
4,window2.gds,22,8,215.292,75.291,225.078,84.703
4,window3.gds,14,8,137.004,75.291,146.790,84.703
4,window4.gds,12,5,117.432,47.057,127.218,56.469
4,window5.gds,20,6,195.720,56.469,205.506,65.880
4,window6.gds,9,7,88.074,65.880,97.860,75.291
4,window7.gds,5,2,48.930,18.823,58.716,28.234
4,window8.gds,21,3,205.506,28.234,215.292,37.646
4,window9.gds,8,7,78.288,65.880,88.074,75.291
4,window10.gds,22,6,215.292,56.469,225.078,65.880
4,window11.gds,7,7,68.502,65.880,78.288,75.291
4,window12.gds,19,7,185.934,65.880,195.720,75.291
4,window13.gds,14,5,137.004,47.057,146.790,56.469
4,window14.gds,19,9,185.934,84.703,195.720,94.114
4,window15.gds,19,4,185.934,37.646,195.720,47.057
4,window16.gds,15,6,146.790,56.469,156.576,65.880
4,window17.gds,4,7,39.144,65.880,48.930,75.291
4,window18.gds,7,6,68.502,56.469,78.288,65.880
4,window19.gds,18,6,176.148,56.469,185.934,65.880
4,window20.gds,21,4,205.506,37.646,215.292,47.057
4,window21.gds,5,3,48.930,28.234,58.716,37.646
4,window22.gds,20,5,195.720,47.057,205.506,56.469
4,window23.gds,11,5,107.646,47.057,117.432,56.469
4,window24.gds,7,8,68.502,75.291,78.288,84.703
4,window25.gds,7,4,68.502,37.646,78.288,47.057
4,window26.gds,14,7,137.004,65.880,146.790,75.291
4,window27.gds,15,7,146.790,65.880,156.576,75.291
4,window28.gds,6,7,58.716,65.880,68.502,75.291
4,window29.gds,8,8,78.288,75.291,88.074,84.703
4,window30.gds,18,8,176.148,75.291,185.934,84.703
4,window31.gds,9,6,88.074,56.469,97.860,65.880
4,window32.gds,14,3,137.004,28.234,146.790,37.646
4,window33.gds,6,8,58.716,75.291,68.502,84.703
4,window34.gds,6,2,58.716,18.823,68.502,28.234
4,window35.gds,5,5,48.930,47.057,58.716,56.469
4,window36.gds,5,7,48.930,65.880,58.716,75.291
4,window37.gds,16,6,156.576,56.469,166.362,65.880
4,window38.gds,4,5,39.144,47.057,48.930,56.469
4,window39.gds,6,5,58.716,47.057,68.502,56.469
4,window40.gds,14,0,137.004,0.000,146.790,9.411
4,window41.gds,13,8,127.218,75.291,137.004,84.703
4,window42.gds,19,11,185.934,103.526,195.720,112.937
4,window43.gds,2,6,19.572,56.469,29.358,65.880
4,window44.gds,12,3,117.432,28.234,127.218,37.646
4,window45.gds,12,0,117.432,0.000,127.218,9.411
4,window46.gds,14,4,137.004,37.646,146.790,47.057
4,window47.gds,20,10,195.720,94.114,205.506,103.526
4,window48.gds,20,9,195.720,84.703,205.506,94.114
4,window49.gds,20,7,195.720,65.880,205.506,75.291
4,window50.gds,19,1,185.934,9.411,195.720,18.823
4,window51.gds,12,1,117.432,9.411,127.218,18.823
4,window52.gds,20,4,195.720,37.646,205.506,47.057
4,window53.gds,18,5,176.148,47.057,185.934,56.469
4,window54.gds,2,7,19.572,65.880,29.358,75.291
4,window55.gds,5,6,48.930,56.469,58.716,65.880
4,window56.gds,13,0,127.218,0.000,137.004,9.411
4,window57.gds,19,12,185.934,112.937,195.720,122.349
4,window58.gds,5,12,48.930,112.937,58.716,122.349
4,window59.gds,5,8,48.930,75.291,58.716,84.703
4,window60.gds,7,11,68.502,103.526,78.288,112.937
4,window61.gds,6,1,58.716,9.411,68.502,18.823
4,window62.gds,20,12,195.720,112.937,205.506,122.349
4,window63.gds,22,4,215.292,37.646,225.078,47.057
4,window64.gds,10,8,97.860,75.291,107.646,84.703
4,window65.gds,21,9,205.506,84.703,215.292,94.114
4,window66.gds,3,5,29.358,47.057,39.144,56.469
4,window67.gds,1,7,9.786,65.880,19.572,75.291
4,window68.gds,4,9,39.144,84.703,48.930,94.114
4,window69.gds,7,12,68.502,112.937,78.288,122.349
4,window70.gds,11,8,107.646,75.291,117.432,84.703
4,window71.gds,4,11,39.144,103.526,48.930,112.937
4,window72.gds,20,0,195.720,0.000,205.506,9.411
4,window73.gds,8,9,78.288,84.703,88.074,94.114
4,window74.gds,11,4,107.646,37.646,117.432,47.057
4,window75.gds,13,13,127.218,122.349,137.004,131.760
5,window0.gds,22,7,215.292,65.880,225.078,75.291
5,window1.gds,14,6,137.004,56.469,146.790,65.880
5,window2.gds,12,6,117.432,56.469,127.218,65.880
5,window3.gds,22,8,215.292,75.291,225.078,84.703
5,window4.gds,16,7,156.576,65.880,166.362,75.291
5,window5.gds,12,5,117.432,47.057,127.218,56.469
5,window6.gds,9,7,88.074,65.880,97.860,75.291
5,window7.gds,21,10,205.506,94.114,215.292,103.526
5,window8.gds,8,7,78.288,65.880,88.074,75.291
5,window9.gds,22,6,215.292,56.469,225.078,65.880
5,window10.gds,11,6,107.646,56.469,117.432,65.880
5,window11.gds,19,9,185.934,84.703,195.720,94.114
5,window12.gds,19,4,185.934,37.646,195.720,47.057
5,window13.gds,22,5,215.292,47.057,225.078,56.469
5,window14.gds,17,6,166.362,56.469,176.148,65.880
5,window15.gds,4,6,39.144,56.469,48.930,65.880
5,window16.gds,15,6,146.790,56.469,156.576,65.880
5,window17.gds,18,7,176.148,65.880,185.934,75.291
5,window18.gds,7,6,68.502,56.469,78.288,65.880
5,window19.gds,18,6,176.148,56.469,185.934,65.880
5,window20.gds,6,6,58.716,56.469,68.502,65.880
5,window21.gds,5,3,48.930,28.234,58.716,37.646
5,window22.gds,20,5,195.720,47.057,205.506,56.469
5,window23.gds,17,7,166.362,65.880,176.148,75.291
5,window24.gds,7,8,68.502,75.291,78.288,84.703
5,window25.gds,19,5,185.934,47.057,195.720,56.469
5,window26.gds,14,3,137.004,28.234,146.790,37.646
5,window27.gds,6,2,58.716,18.823,68.502,28.234
5,window28.gds,6,4,58.716,37.646,68.502,47.057
5,window29.gds,5,5,48.930,47.057,58.716,56.469
5,window30.gds,10,7,97.860,65.880,107.646,75.291
5,window31.gds,17,5,166.362,47.057,176.148,56.469
5,window32.gds,13,4,127.218,37.646,137.004,47.057
5,window33.gds,15,5,146.790,47.057,156.576,56.469
5,window34.gds,4,5,39.144,47.057,48.930,56.469
5,window35.gds,19,6,185.934,56.469,195.720,65.880
5,window36.gds,6,5,58.716,47.057,68.502,56.469
5,window37.gds,19,2,185.934,18.823,195.720,28.234
5,window38.gds,6,3,58.716,28.234,68.502,37.646
5,window39.gds,13,2,127.218,18.823,137.004,28.234
5,window40.gds,13,8,127.218,75.291,137.004,84.703
5,window41.gds,13,7,127.218,65.880,137.004,75.291
5,window42.gds,7,5,68.502,47.057,78.288,56.469
5,window43.gds,2,6,19.572,56.469,29.358,65.880
5,window44.gds,6,9,58.716,84.703,68.502,94.114
5,window45.gds,3,7,29.358,65.880,39.144,75.291
5,window46.gds,10,6,97.860,56.469,107.646,65.880
5,window47.gds,20,9,195.720,84.703,205.506,94.114
5,window48.gds,21,8,205.506,75.291,215.292,84.703
5,window49.gds,20,7,195.720,65.880,205.506,75.291
5,window50.gds,19,1,185.934,9.411,195.720,18.823
5,window51.gds,16,8,156.576,75.291,166.362,84.703
5,window52.gds,4,8,39.144,75.291,48.930,84.703
5,window53.gds,17,8,166.362,75.291,176.148,84.703
5,window54.gds,5,11,48.930,103.526,58.716,112.937
5,window55.gds,20,8,195.720,75.291,205.506,84.703
5,window56.gds,20,1,195.720,9.411,205.506,18.823
5,window57.gds,21,6,205.506,56.469,215.292,65.880
5,window58.gds,5,9,48.930,84.703,58.716,94.114
5,window59.gds,13,1,127.218,9.411,137.004,18.823
5,window60.gds,6,10,58.716,94.114,68.502,103.526
5,window61.gds,6,12,58.716,112.937,68.502,122.349
5,window62.gds,7,3,68.502,28.234,78.288,37.646
5,window63.gds,10,5,97.860,47.057,107.646,56.469
5,window64.gds,7,11,68.502,103.526,78.288,112.937
5,window65.gds,19,3,185.934,28.234,195.720,37.646
5,window66.gds,12,4,117.432,37.646,127.218,47.057
5,window67.gds,26,6,254.436,56.469,264.222,65.880
5,window68.gds,3,5,29.358,47.057,39.144,56.469
5,window69.gds,7,1,68.502,9.411,78.288,18.823
5,window70.gds,18,12,176.148,112.937,185.934,122.349
5,window71.gds,11,0,107.646,0.000,117.432,9.411
5,window72.gds,15,4,146.790,37.646,156.576,47.057
5,window73.gds,11,10,107.646,94.114,117.432,103.526
5,window74.gds,3,4,29.358,37.646,39.144,47.057
5,window75.gds,17,4,166.362,37.646,176.148,47.057
6,window0.gds,14,6,137.004,56.469,146.790,65.880
6,window1.gds,12,6,117.432,56.469,127.218,65.880
6,window2.gds,22,8,215.292,75.291,225.078,84.703
6,window3.gds,13,6,127.218,56.469,137.004,65.880
6,window4.gds,14,8,137.004,75.291,146.790,84.703
6,window5.gds,20,6,195.720,56.469,205.506,65.880
6,window6.gds,9,7,88.074,65.880,97.860,75.291
6,window7.gds,21,10,205.506,94.114,215.292,103.526
6,window8.gds,21,3,205.506,28.234,215.292,37.646
6,window9.gds,22,6,215.292,56.469,225.078,65.880
6,window10.gds,19,7,185.934,65.880,195.720,75.291
6,window11.gds,14,5,137.004,47.057,146.790,56.469
6,window12.gds,19,9,185.934,84.703,195.720,94.114
6,window13.gds,22,5,215.292,47.057,225.078,56.469
6,window14.gds,18,7,176.148,65.880,185.934,75.291
6,window15.gds,4,7,39.144,65.880,48.930,75.291
6,window16.gds,7,6,68.502,56.469,78.288,65.880
6,window17.gds,19,10,185.934,94.114,195.720,103.526
6,window18.gds,6,6,58.716,56.469,68.502,65.880
6,window19.gds,5,3,48.930,28.234,58.716,37.646
6,window20.gds,5,4,48.930,37.646,58.716,47.057
6,window21.gds,14,7,137.004,65.880,146.790,75.291
6,window22.gds,15,7,146.790,65.880,156.576,75.291
6,window23.gds,19,5,185.934,47.057,195.720,56.469
6,window24.gds,20,11,195.720,103.526,205.506,112.937
6,window25.gds,6,8,58.716,75.291,68.502,84.703
6,window26.gds,8,6,78.288,56.469,88.074,65.880
6,window27.gds,6,2,58.716,18.823,68.502,28.234
6,window28.gds,5,5,48.930,47.057,58.716,56.469
6,window29.gds,5,7,48.930,65.880,58.716,75.291
6,window30.gds,16,6,156.576,56.469,166.362,65.880
6,window31.gds,15,5,146.790,47.057,156.576,56.469
6,window32.gds,4,5,39.144,47.057,48.930,56.469
6,window33.gds,19,2,185.934,18.823,195.720,28.234
6,window34.gds,6,3,58.716,28.234,68.502,37.646
6,window35.gds,14,2,137.004,18.823,146.790,28.234
6,window36.gds,19,11,185.934,103.526,195.720,112.937
6,window37.gds,6,11,58.716,103.526,68.502,112.937
6,window38.gds,7,2,68.502,18.823,78.288,28.234
6,window39.gds,12,3,117.432,28.234,127.218,37.646
6,window40.gds,14,1,137.004,9.411,146.790,18.823
6,window41.gds,12,0,117.432,0.000,127.218,9.411
6,window42.gds,10,6,97.860,56.469,107.646,65.880
6,window43.gds,14,4,137.004,37.646,146.790,47.057
6,window44.gds,21,8,205.506,75.291,215.292,84.703
6,window45.gds,19,1,185.934,9.411,195.720,18.823
6,window46.gds,20,4,195.720,37.646,205.506,47.057
6,window47.gds,20,8,195.720,75.291,205.506,84.703
6,window48.gds,21,6,205.506,56.469,215.292,65.880
6,window49.gds,5,9,48.930,84.703,58.716,94.114
6,window50.gds,13,0,127.218,0.000,137.004,9.411
6,window51.gds,20,3,195.720,28.234,205.506,37.646
6,window52.gds,5,12,48.930,112.937,58.716,122.349
6,window53.gds,6,10,58.716,94.114,68.502,103.526
6,window54.gds,5,8,48.930,75.291,58.716,84.703
6,window55.gds,10,5,97.860,47.057,107.646,56.469
6,window56.gds,19,0,185.934,0.000,195.720,9.411
6,window57.gds,19,3,185.934,28.234,195.720,37.646
6,window58.gds,11,7,107.646,65.880,117.432,75.291
6,window59.gds,10,8,97.860,75.291,107.646,84.703
6,window60.gds,9,5,88.074,47.057,97.860,56.469
6,window61.gds,9,8,88.074,75.291,97.860,84.703
6,window62.gds,26,6,254.436,56.469,264.222,65.880
6,window63.gds,3,5,29.358,47.057,39.144,56.469
6,window64.gds,1,7,9.786,65.880,19.572,75.291
6,window65.gds,21,11,205.506,103.526,215.292,112.937
6,window66.gds,14,9,137.004,84.703,146.790,94.114
6,window67.gds,20,13,195.720,122.349,205.506,131.760
6,window68.gds,15,0,146.790,0.000,156.576,9.411
6,window69.gds,18,9,176.148,84.703,185.934,94.114
6,window70.gds,8,4,78.288,37.646,88.074,47.057
6,window71.gds,11,3,107.646,28.234,117.432,37.646
6,window72.gds,8,12,78.288,112.937,88.074,122.349
6,window73.gds,8,1,78.288,9.411,88.074,18.823
6,window74.gds,0,8,0.000,75.291,9.786,84.703
6,window75.gds,9,1,88.074,9.411,97.860,18.823
7,window0.gds,22,7,215.292,65.880,225.078,75.291
7,window1.gds,12,6,117.432,56.469,127.218,65.880
7,window2.gds,22,8,215.292,75.291,225.078,84.703
7,window3.gds,13,6,127.218,56.469,137.004,65.880
7,window4.gds,14,8,137.004,75.291,146.790,84.703
7,window5.gds,16,7,156.576,65.880,166.362,75.291
7,window6.gds,21,3,205.506,28.234,215.292,37.646
7,window7.gds,8,7,78.288,65.880,88.074,75.291
7,window8.gds,19,8,185.934,75.291,195.720,84.703
7,window9.gds,22,6,215.292,56.469,225.078,65.880
7,window10.gds,7,7,68.502,65.880,78.288,75.291
7,window11.gds,11,6,107.646,56.469,117.432,65.880
7,window12.gds,19,7,185.934,65.880,195.720,75.291
7,window13.gds,14,5,137.004,47.057,146.790,56.469
7,window14.gds,19,4,185.934,37.646,195.720,47.057
7,window15.gds,4,6,39.144,56.469,48.930,65.880
7,window16.gds,4,7,39.144,65.880,48.930,75.291
7,window17.gds,7,6,68.502,56.469,78.288,65.880
7,window18.gds,19,10,185.934,94.114,195.720,103.526
7,window19.gds,18,6,176.148,56.469,185.934,65.880
7,window20.gds,20,5,195.720,47.057,205.506,56.469
7,window21.gds,11,5,107.646,47.057,117.432,56.469
7,window22.gds,14,7,137.004,65.880,146.790,75.291
7,window23.gds,15,7,146.790,65.880,156.576,75.291
7,window24.gds,9,6,88.074,56.469,97.860,65.880
7,window25.gds,14,3,137.004,28.234,146.790,37.646
7,window26.gds,6,8,58.716,75.291,68.502,84.703
7,window27.gds,5,5,48.930,47.057,58.716,56.469
7,window28.gds,10,7,97.860,65.880,107.646,75.291
7,window29.gds,13,4,127.218,37.646,137.004,47.057
7,window30.gds,13,3,127.218,28.234,137.004,37.646
7,window31.gds,15,5,146.790,47.057,156.576,56.469
7,window32.gds,4,5,39.144,47.057,48.930,56.469
7,window33.gds,21,7,205.506,65.880,215.292,75.291
7,window34.gds,6,5,58.716,47.057,68.502,56.469
7,window35.gds,13,2,127.218,18.823,137.004,28.234
7,window36.gds,13,8,127.218,75.291,137.004,84.703
7,window37.gds,13,7,127.218,65.880,137.004,75.291
7,window38.gds,7,2,68.502,18.823,78.288,28.234
7,window39.gds,14,1,137.004,9.411,146.790,18.823
7,window40.gds,14,4,137.004,37.646,146.790,47.057
7,window41.gds,20,2,195.720,18.823,205.506,28.234
7,window42.gds,16,8,156.576,75.291,166.362,84.703
7,window43.gds,4,8,39.144,75.291,48.930,84.703
7,window44.gds,20,4,195.720,37.646,205.506,47.057
7,window45.gds,17,8,166.362,75.291,176.148,84.703
7,window46.gds,5,11,48.930,103.526,58.716,112.937
7,window47.gds,18,5,176.148,47.057,185.934,56.469
7,window48.gds,2,7,19.572,65.880,29.358,75.291
7,window49.gds,13,1,127.218,9.411,137.004,18.823
7,window50.gds,13,0,127.218,0.000,137.004,9.411
7,window51.gds,19,12,185.934,112.937,195.720,122.349
7,window52.gds,5,12,48.930,112.937,58.716,122.349
7,window53.gds,6,10,58.716,94.114,68.502,103.526
7,window54.gds,7,3,68.502,28.234,78.288,37.646
7,window55.gds,10,5,97.860,47.057,107.646,56.469
7,window56.gds,19,0,185.934,0.000,195.720,9.411
7,window57.gds,6,1,58.716,9.411,68.502,18.823
7,window58.gds,20,12,195.720,112.937,205.506,122.349
7,window59.gds,22,4,215.292,37.646,225.078,47.057
7,window60.gds,10,8,97.860,75.291,107.646,84.703
7,window61.gds,26,7,254.436,65.880,264.222,75.291
7,window62.gds,22,9,215.292,84.703,225.078,94.114
7,window63.gds,22,2,215.292,18.823,225.078,28.234
7,window64.gds,14,9,137.004,84.703,146.790,94.114
7,window65.gds,7,12,68.502,112.937,78.288,122.349
7,window66.gds,20,13,195.720,122.349,205.506,131.760
7,window67.gds,18,4,176.148,37.646,185.934,47.057
7,window68.gds,15,3,146.790,28.234,156.576,37.646
7,window69.gds,8,12,78.288,112.937,88.074,122.349
7,window70.gds,18,12,176.148,112.937,185.934,122.349
7,window71.gds,14,10,137.004,94.114,146.790,103.526
7,window72.gds,21,1,205.506,9.411,215.292,18.823
7,window73.gds,15,10,146.790,94.114,156.576,103.526
7,window74.gds,21,0,205.506,0.000,215.292,9.411
7,window75.gds,26,10,254.436,94.114,264.222,103.526
8,window0.gds,14,6,137.004,56.469,146.790,65.880
8,window1.gds,12,6,117.432,56.469,127.218,65.880
8,window2.gds,22,8,215.292,75.291,225.078,84.703
8,window3.gds,21,5,205.506,47.057,215.292,56.469
8,window4.gds,14,8,137.004,75.291,146.790,84.703
8,window5.gds,20,6,195.720,56.469,205.506,65.880
8,window6.gds,9,7,88.074,65.880,97.860,75.291
8,window7.gds,5,2,48.930,18.823,58.716,28.234
8,window8.gds,21,10,205.506,94.114,215.292,103.526
8,window9.gds,8,7,78.288,65.880,88.074,75.291
8,window10.gds,22,6,215.292,56.469,225.078,65.880
8,window11.gds,19,7,185.934,65.880,195.720,75.291
8,window12.gds,14,5,137.004,47.057,146.790,56.469
8,window13.gds,23,6,225.078,56.469,234.864,65.880
8,window14.gds,19,4,185.934,37.646,195.720,47.057
8,window15.gds,4,6,39.144,56.469,48.930,65.880
8,window16.gds,4,7,39.144,65.880,48.930,75.291
8,window17.gds,19,10,185.934,94.114,195.720,103.526
8,window18.gds,17,7,166.362,65.880,176.148,75.291
8,window19.gds,11,5,107.646,47.057,117.432,56.469
8,window20.gds,7,8,68.502,75.291,78.288,84.703
8,window21.gds,5,4,48.930,37.646,58.716,47.057
8,window22.gds,15,7,146.790,65.880,156.576,75.291
8,window23.gds,19,5,185.934,47.057,195.720,56.469
8,window24.gds,8,8,78.288,75.291,88.074,84.703
8,window25.gds,18,8,176.148,75.291,185.934,84.703
8,window26.gds,9,6,88.074,56.469,97.860,65.880
8,window27.gds,14,3,137.004,28.234,146.790,37.646
8,window28.gds,20,11,195.720,103.526,205.506,112.937
8,window29.gds,6,4,58.716,37.646,68.502,47.057
8,window30.gds,10,7,97.860,65.880,107.646,75.291
8,window31.gds,16,6,156.576,56.469,166.362,65.880
8,window32.gds,7,9,68.502,84.703,78.288,94.114
8,window33.gds,15,5,146.790,47.057,156.576,56.469
8,window34.gds,19,2,185.934,18.823,195.720,28.234
8,window35.gds,14,0,137.004,0.000,146.790,9.411
8,window36.gds,7,5,68.502,47.057,78.288,56.469
8,window37.gds,6,9,58.716,84.703,68.502,94.114
8,window38.gds,14,1,137.004,9.411,146.790,18.823
8,window39.gds,3,7,29.358,65.880,39.144,75.291
8,window40.gds,12,0,117.432,0.000,127.218,9.411
8,window41.gds,10,6,97.860,56.469,107.646,65.880
8,window42.gds,20,10,195.720,94.114,205.506,103.526
8,window43.gds,20,9,195.720,84.703,205.506,94.114
8,window44.gds,20,2,195.720,18.823,205.506,28.234
8,window45.gds,19,1,185.934,9.411,195.720,18.823
8,window46.gds,16,8,156.576,75.291,166.362,84.703
8,window47.gds,12,1,117.432,9.411,127.218,18.823
8,window48.gds,8,5,78.288,47.057,88.074,56.469
8,window49.gds,19,13,185.934,122.349,195.720,131.760
8,window50.gds,20,8,195.720,75.291,205.506,84.703
8,window51.gds,21,6,205.506,56.469,215.292,65.880
8,window52.gds,13,0,127.218,0.000,137.004,9.411
8,window53.gds,19,12,185.934,112.937,195.720,122.349
8,window54.gds,7,3,68.502,28.234,78.288,37.646
8,window55.gds,19,0,185.934,0.000,195.720,9.411
8,window56.gds,16,5,156.576,47.057,166.362,56.469
8,window57.gds,6,1,58.716,9.411,68.502,18.823
8,window58.gds,24,6,234.864,56.469,244.650,65.880
8,window59.gds,22,4,215.292,37.646,225.078,47.057
8,window60.gds,11,7,107.646,65.880,117.432,75.291
8,window61.gds,26,7,254.436,65.880,264.222,75.291
8,window62.gds,22,9,215.292,84.703,225.078,94.114
8,window63.gds,22,2,215.292,18.823,225.078,28.234
8,window64.gds,26,8,254.436,75.291,264.222,84.703
8,window65.gds,22,10,215.292,94.114,225.078,103.526
8,window66.gds,8,11,78.288,103.526,88.074,112.937
8,window67.gds,12,8,117.432,75.291,127.218,84.703
8,window68.gds,18,9,176.148,84.703,185.934,94.114
8,window69.gds,4,11,39.144,103.526,48.930,112.937
8,window70.gds,15,3,146.790,28.234,156.576,37.646
8,window71.gds,18,10,176.148,94.114,185.934,103.526
8,window72.gds,15,9,146.790,84.703,156.576,94.114
8,window73.gds,7,0,68.502,0.000,78.288,9.411
8,window74.gds,0,8,0.000,75.291,9.786,84.703
8,window75.gds,26,3,254.436,28.234,264.222,37.646
9,window0.gds,14,6,137.004,56.469,146.790,65.880
9,window1.gds,12,6,117.432,56.469,127.218,65.880
9,window2.gds,22,8,215.292,75.291,225.078,84.703
9,window3.gds,13,6,127.218,56.469,137.004,65.880
9,window4.gds,21,5,205.506,47.057,215.292,56.469
9,window5.gds,12,5,117.432,47.057,127.218,56.469
9,window6.gds,20,6,195.720,56.469,205.506,65.880
9,window7.gds,21,10,205.506,94.114,215.292,103.526
9,window8.gds,21,3,205.506,28.234,215.292,37.646
9,window9.gds,19,7,185.934,65.880,195.720,75.291
9,window10.gds,14,5,137.004,47.057,146.790,56.469
9,window11.gds,23,6,225.078,56.469,234.864,65.880
9,window12.gds,22,5,215.292,47.057,225.078,56.469
9,window13.gds,17,6,166.362,56.469,176.148,65.880
9,window14.gds,4,6,39.144,56.469,48.930,65.880
9,window15.gds,19,10,185.934,94.114,195.720,103.526
9,window16.gds,21,4,205.506,37.646,215.292,47.057
9,window17.gds,6,6,58.716,56.469,68.502,65.880
9,window18.gds,20,5,195.720,47.057,205.506,56.469
9,window19.gds,17,7,166.362,65.880,176.148,75.291
9,window20.gds,5,4,48.930,37.646,58.716,47.057
9,window21.gds,14,7,137.004,65.880,146.790,75.291
9,window22.gds,15,7,146.790,65.880,156.576,75.291
9,window23.gds,19,5,185.934,47.057,195.720,56.469
9,window24.gds,8,8,78.288,75.291,88.074,84.703
9,window25.gds,14,3,137.004,28.234,146.790,37.646
9,window26.gds,20,11,195.720,103.526,205.506,112.937
9,window27.gds,8,6,78.288,56.469,88.074,65.880
9,window28.gds,6,4,58.716,37.646,68.502,47.057
9,window29.gds,5,5,48.930,47.057,58.716,56.469
9,window30.gds,17,5,166.362,47.057,176.148,56.469
9,window31.gds,16,6,156.576,56.469,166.362,65.880
9,window32.gds,13,3,127.218,28.234,137.004,37.646
9,window33.gds,15,5,146.790,47.057,156.576,56.469
9,window34.gds,21,7,205.506,65.880,215.292,75.291
9,window35.gds,6,5,58.716,47.057,68.502,56.469
9,window36.gds,19,2,185.934,18.823,195.720,28.234
9,window37.gds,13,2,127.218,18.823,137.004,28.234
9,window38.gds,14,2,137.004,18.823,146.790,28.234
9,window39.gds,13,8,127.218,75.291,137.004,84.703
9,window40.gds,2,6,19.572,56.469,29.358,65.880
9,window41.gds,7,2,68.502,18.823,78.288,28.234
9,window42.gds,12,3,117.432,28.234,127.218,37.646
9,window43.gds,14,1,137.004,9.411,146.790,18.823
9,window44.gds,10,6,97.860,56.469,107.646,65.880
9,window45.gds,20,10,195.720,94.114,205.506,103.526
9,window46.gds,20,9,195.720,84.703,205.506,94.114
9,window47.gds,16,8,156.576,75.291,166.362,84.703
9,window48.gds,4,8,39.144,75.291,48.930,84.703
9,window49.gds,5,11,48.930,103.526,58.716,112.937
9,window50.gds,13,1,127.218,9.411,137.004,18.823
9,window51.gds,20,3,195.720,28.234,205.506,37.646
9,window52.gds,19,12,185.934,112.937,195.720,122.349
9,window53.gds,5,12,48.930,112.937,58.716,122.349
9,window54.gds,5,10,48.930,94.114,58.716,103.526
9,window55.gds,7,11,68.502,103.526,78.288,112.937
9,window56.gds,7,10,68.502,94.114,78.288,103.526
9,window57.gds,24,6,234.864,56.469,244.650,65.880
9,window58.gds,12,4,117.432,37.646,127.218,47.057
9,window59.gds,1,6,9.786,56.469,19.572,65.880
9,window60.gds,26,6,254.436,56.469,264.222,65.880
9,window61.gds,23,5,225.078,47.057,234.864,56.469
9,window62.gds,3,8,29.358,75.291,39.144,84.703
9,window63.gds,22,2,215.292,18.823,225.078,28.234
9,window64.gds,22,11,215.292,103.526,225.078,112.937
9,window65.gds,8,2,78.288,18.823,88.074,28.234
9,window66.gds,12,9,117.432,84.703,127.218,94.114
9,window67.gds,20,13,195.720,122.349,205.506,131.760
9,window68.gds,18,11,176.148,103.526,185.934,112.937
9,window69.gds,15,1,146.790,9.411,156.576,18.823
9,window70.gds,11,3,107.646,28.234,117.432,37.646
9,window71.gds,8,10,78.288,94.114,88.074,103.526
9,window72.gds,15,4,146.790,37.646,156.576,47.057
9,window73.gds,11,4,107.646,37.646,117.432,47.057
9,window74.gds,14,11,137.004,103.526,146.790,112.937
9,window75.gds,3,3,29.358,28.234,39.144,37.646
10,window0.gds,22,7,215.292,65.880,225.078,75.291
10,window1.gds,14,6,137.004,56.469,146.790,65.880
10,window2.gds,12,6,117.432,56.469,127.218,65.880
10,window3.gds,13,6,127.218,56.469,137.004,65.880
10,window4.gds,14,8,137.004,75.291,146.790,84.703
10,window5.gds,16,7,156.576,65.880,166.362,75.291
10,window6.gds,12,5,117.432,47.057,127.218,56.469
10,window7.gds,20,6,195.720,56.469,205.506,65.880
10,window8.gds,9,7,88.074,65.880,97.860,75.291
10,window9.gds,5,2,48.930,18.823,58.716,28.234
10,window10.gds,8,7,78.288,65.880,88.074,75.291
10,window11.gds,7,7,68.502,65.880,78.288,75.291
10,window12.gds,11,6,107.646,56.469,117.432,65.880
10,window13.gds,19,7,185.934,65.880,195.720,75.291
10,window14.gds,19,9,185.934,84.703,195.720,94.114
10,window15.gds,23,6,225.078,56.469,234.864,65.880
10,window16.gds,17,6,166.362,56.469,176.148,65.880
10,window17.gds,4,6,39.144,56.469,48.930,65.880
10,window18.gds,18,7,176.148,65.880,185.934,75.291
10,window19.gds,4,7,39.144,65.880,48.930,75.291
10,window20.gds,7,6,68.502,56.469,78.288,65.880
10,window21.gds,18,6,176.148,56.469,185.934,65.880
10,window22.gds,21,4,205.506,37.646,215.292,47.057
10,window23.gds,20,5,195.720,47.057,205.506,56.469
10,window24.gds,17,7,166.362,65.880,176.148,75.291
10,window25.gds,11,5,107.646,47.057,117.432,56.469
10,window26.gds,5,4,48.930,37.646,58.716,47.057
10,window27.gds,15,7,146.790,65.880,156.576,75.291
10,window28.gds,19,5,185.934,47.057,195.720,56.469
10,window29.gds,8,8,78.288,75.291,88.074,84.703
10,window30.gds,14,3,137.004,28.234,146.790,37.646
10,window31.gds,6,8,58.716,75.291,68.502,84.703
10,window32.gds,6,4,58.716,37.646,68.502,47.057
10,window33.gds,5,5,48.930,47.057,58.716,56.469
10,window34.gds,10,7,97.860,65.880,107.646,75.291
10,window35.gds,17,5,166.362,47.057,176.148,56.469
10,window36.gds,16,6,156.576,56.469,166.362,65.880
10,window37.gds,4,5,39.144,47.057,48.930,56.469
10,window38.gds,19,6,185.934,56.469,195.720,65.880
10,window39.gds,21,7,205.506,65.880,215.292,75.291
10,window40.gds,6,5,58.716,47.057,68.502,56.469
10,window41.gds,14,2,137.004,18.823,146.790,28.234
10,window42.gds,6,9,58.716,84.703,68.502,94.114
10,window43.gds,12,3,117.432,28.234,127.218,37.646
10,window44.gds,12,0,117.432,0.000,127.218,9.411
10,window45.gds,20,9,195.720,84.703,205.506,94.114
10,window46.gds,3,6,29.358,56.469,39.144,65.880
10,window47.gds,20,7,195.720,65.880,205.506,75.291
10,window48.gds,19,1,185.934,9.411,195.720,18.823
10,window49.gds,4,8,39.144,75.291,48.930,84.703
10,window50.gds,12,1,117.432,9.411,127.218,18.823
10,window51.gds,17,8,166.362,75.291,176.148,84.703
10,window52.gds,18,5,176.148,47.057,185.934,56.469
10,window53.gds,19,13,185.934,122.349,195.720,131.760
10,window54.gds,2,7,19.572,65.880,29.358,75.291
10,window55.gds,21,6,205.506,56.469,215.292,65.880
10,window56.gds,13,0,127.218,0.000,137.004,9.411
10,window57.gds,12,2,117.432,18.823,127.218,28.234
10,window58.gds,6,12,58.716,112.937,68.502,122.349
10,window59.gds,7,10,68.502,94.114,78.288,103.526
10,window60.gds,24,6,234.864,56.469,244.650,65.880
10,window61.gds,19,3,185.934,28.234,195.720,37.646
10,window62.gds,22,4,215.292,37.646,225.078,47.057
10,window63.gds,3,5,29.358,47.057,39.144,56.469
10,window64.gds,3,8,29.358,75.291,39.144,84.703
10,window65.gds,22,2,215.292,18.823,225.078,28.234
10,window66.gds,14,9,137.004,84.703,146.790,94.114
10,window67.gds,26,5,254.436,47.057,264.222,56.469
10,window68.gds,23,8,225.078,75.291,234.864,84.703
10,window69.gds,15,1,146.790,9.411,156.576,18.823
10,window70.gds,18,4,176.148,37.646,185.934,47.057
10,window71.gds,22,12,215.292,112.937,225.078,122.349
10,window72.gds,13,12,127.218,112.937,137.004,122.349
10,window73.gds,25,0,244.650,0.000,254.436,9.411
10,window74.gds,2,9,19.572,84.703,29.358,94.114
10,window75.gds,2,1,19.572,9.411,29.358,18.823
