VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wide_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110000 70000 ) ;

COMPONENTS 8 ;
- g_shard[0].u_shard tq_shard + PLACED ( 0 40000 ) FN ;
- g_shard[1].u_shard tq_shard + PLACED ( 22000 40000 ) N ;
- g_shard[2].u_shard tq_shard + PLACED ( 44000 40000 ) FN ;
- g_shard[3].u_shard tq_shard + PLACED ( 81000 40000 ) N ;
- g_shard[4].u_shard tq_shard + PLACED ( 0 0 ) S ;
- g_shard[5].u_shard tq_shard + PLACED ( 22000 0 ) FS ;
- g_shard[6].u_shard tq_shard + PLACED ( 44000 0 ) S ;
- g_shard[7].u_shard tq_shard + PLACED ( 66000 0 ) FS ;
END COMPONENTS

END DESIGN
