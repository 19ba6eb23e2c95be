# place and route of the top, pinned to four threads
TOP_PNR := laypnr -threads 4 -no_splash -exit
