# Layout picture for the documents

read_db $::env(PICTURE_DB)
puts "picture: writing $::env(PICTURE_PNG) from $::env(PICTURE_DB)"
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
