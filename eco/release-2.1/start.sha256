8032424537ec7801dda255de0045d28c7e901bc38d441d5bf3da67a5981317d8  build/flow/eco/final.def (release 2.0)
