# Picture of the top's layout for the documents, from the final DEF
#   env: IMAGE_LEFS, IMAGE_DEF, IMAGE_FILE
# Without a display the viewer keeps its default layers and colours.

foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# about 1,000 pixels across the 370 um die
save_image -resolution 0.37 $::env(IMAGE_FILE)
