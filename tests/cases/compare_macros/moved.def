VERSION 5.8 ;
DESIGN ptpm ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 24 ;
    - g_lane\[0\].u_lane.g_way\[0\].u_ram.u_macro fakeram7_256x256 + FIXED ( 1080 87432 ) S + HALO 2000 2000 2000 2000 ;
    - g_lane\[0\].u_lane.g_way\[1\].u_ram.u_macro fakeram7_256x256 + FIXED ( 90330 87432 ) FS + HALO 2000 2000 2000 2000 ;
    - g_lane\[1\].u_lane.g_way\[0\].u_ram.u_macro fakeram7_256x256 + FIXED ( 123580 87432 ) S + HALO 2000 2000 2000 2000 ;
    - g_lane\[1\].u_lane.g_way\[1\].u_ram.u_macro fakeram7_256x256 + FIXED ( 1212830 87432 ) FS + HALO 2000 2000 2000 2000 ;
    - g_port\[0\].u_queue.g_slice\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 4465 1112 ) S + HALO 2000 2000 2000 2000 ;
    - g_port\[0\].u_queue.g_slice\[1\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 28825 1112 ) FS + HALO 2000 2000 2000 2000 ;
    - g_port\[0\].u_queue.g_slice\[2\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 41963 1112 ) S + HALO 2000 2000 2000 2000 ;
    - g_port\[0\].u_queue.g_slice\[3\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 66323 1112 ) FS + HALO 2000 2000 2000 2000 ;
    - g_port\[1\].u_queue.g_slice\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 79641 1112 ) S + HALO 2000 2000 2000 2000 ;
    - g_port\[1\].u_queue.g_slice\[1\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 104001 1112 ) FS + HALO 2000 2000 2000 2000 ;
    - g_port\[1\].u_queue.g_slice\[2\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 117155 1112 ) S + HALO 2000 2000 2000 2000 ;
    - g_port\[1\].u_queue.g_slice\[3\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 141515 1112 ) FS + HALO 2000 2000 2000 2000 ;
    - g_port\[2\].u_queue.g_slice\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 155237 1112 ) S + HALO 2000 2000 2000 2000 ;
    - g_port\[2\].u_queue.g_slice\[1\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 179597 1112 ) FS + HALO 2000 2000 2000 2000 ;
    - g_port\[2\].u_queue.g_slice\[2\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 192743 1112 ) S + HALO 2000 2000 2000 2000 ;
    - g_port\[2\].u_queue.g_slice\[3\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 217103 1112 ) FS + HALO 2000 2000 2000 2000 ;
    - g_port\[3\].u_queue.g_slice\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 230449 1112 ) S + HALO 2000 2000 2000 2000 ;
    - g_port\[3\].u_queue.g_slice\[1\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 254809 1112 ) FS + HALO 2000 2000 2000 2000 ;
    - g_port\[3\].u_queue.g_slice\[2\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 267947 1112 ) S + HALO 2000 2000 2000 2000 ;
    - g_port\[3\].u_queue.g_slice\[3\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 292307 1112 ) FS + HALO 2000 2000 2000 2000 ;
    - u_stats.g_bank\[0\].u_bank.u_ram.u_macro fakeram_256x64 + FIXED ( 290380 129432 ) S + HALO 2000 2000 2000 2000 ;
    - u_stats.g_bank\[1\].u_bank.u_ram.u_macro fakeram_256x64 + FIXED ( 325100 129432 ) FS + HALO 2000 2000 2000 2000 ;
    - u_stats.g_bank\[2\].u_bank.u_ram.u_macro fakeram_256x64 + FIXED ( 290380 86328 ) S + HALO 2000 2000 2000 2000 ;
    - u_stats.g_bank\[3\].u_bank.u_ram.u_macro fakeram_256x64 + FIXED ( 325100 86328 ) FS + HALO 2000 2000 2000 2000 ;
END COMPONENTS
END DESIGN
