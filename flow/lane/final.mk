# Lane fill and final report settings
