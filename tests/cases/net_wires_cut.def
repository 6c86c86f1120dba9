NETS 1 ;
    - tie_cut ( tie_0 L_LO ) ( load_0 A ) ( load_1 A ) + USE SIGNAL
      + ROUTED Metal3 ( 1000 5000 ) ( 9000 * )
      NEW Metal2 ( 9000 5000 ) ( * 9000 )
      NEW Metal2 ( 1000 1000 ) ( * 3000 )
      NEW Metal2 ( 9000 5000 ) Via2_YX
      NEW Metal2 ( 1000 5000 ) Via2_YX
      NEW Metal1 ( 9000 9000 ) Via1_XY
      NEW Metal1 ( 1000 1000 ) Via1_XY
      NEW Metal1 ( 1000 3000 ) Via1_XY ;
END NETS
