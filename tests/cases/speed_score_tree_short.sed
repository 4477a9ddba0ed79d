# Score tree one carry-save level short, so that a third word is dropped
s/level < 6; level++/level < 5; level++/
