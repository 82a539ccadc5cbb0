# Top fill and final report settings
