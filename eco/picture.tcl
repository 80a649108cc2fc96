# picture of the ECO database, as the finishing stage saves the closed one
read_db $::env(PICTURE_ODB)
save_image -width 960 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
